# Drop the parasitics of the first mapped net that joins several pins
/^\*D_NET \*3 /,/^\*END/d
