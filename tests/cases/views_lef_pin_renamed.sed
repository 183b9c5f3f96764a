# Rename one vector pin of the abstract, so that it no longer matches the netlist's port
s/^  \(PIN\|END\) vec_in_data\[7\]$/  \1 vec_in_data_7/
