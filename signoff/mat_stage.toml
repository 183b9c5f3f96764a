include = "signoff/mat_stage.limits.toml"
design = "designs/mat_stage.json"

# Give every tool 2 times its usual time-out, for a design of this size
patience = 2

[files]
synth = "build/mat_stage/1_synth.v"
odb = "build/mat_stage/6_final.odb"
gds = "build/mat_stage/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mat_stage.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mat_stage.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.v"]

# The counter regfiles stand in the top's RTL, which the bench reads
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

# Scan flops and chains are put in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Ring node handshake, each level through a two-flop synchronizer (specification, section Handshake
# between the clocks)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_reset_flag"]
reason = "four-phase request and acknowledge, and the core side's reset flag, each into a two-flop synchronizer"

# Command register, held while the request is high
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_table", "u_ring_node.command_index", "u_ring_node.command_data"]
reason = "the core side copies the held command register only after its synchronizer has seen the request"

# Port budgets of the partition, from its budgets file (derived in the specification, section Timing budgets)
[[timing.port]]
name = "vec_in_*"
input_ns = [0.004, 0.176]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "vec_out_*"
output_ns = [-0.03, 0.739]
load_ff = 3

[[timing.port]]
name = "match_*"
output_ns = [-0.03, 0.589]
load_ff = 3

[[timing.port]]
name = "core_rst_n"
input_ns = [0.004, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
input_ns = [0.004, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_in_*"
input_ns = [0.004, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.004, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "stage_id"
input_ns = [0.004, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.03, 5.0]
load_ff = 3

[[timing.port]]
name = "scan_in"
input_ns = [0.004, 0.445]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out"
output_ns = [-0.03, 0.445]
load_ff = 3

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

# Coverage exclusions
[[coverage.exclude]]
module = "mat_ring_node"
text = ["if (acknowledge_seen) begin", "RING_HOLD: begin", "if (!acknowledge_seen) begin"]
reason = "RING_HOLD is entered only when a command is accepted while the acknowledge from before a ring reset is still seen high, which a ring reset of the specification's minimum length rules out (specification, section Minimum lengths). The state stays to protect the handshake from a shorter reset. The same two tests of the acknowledge stand in RING_REQUEST and RING_COMPLETE, where the bench covers them, and these texts leave them out as well"

# Power from the workload run, with the ring clock at the period that the func mode signs off
[power]
workload = "test=workload +ring_ns=10"
