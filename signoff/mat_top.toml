include = "signoff/mat_top.limits.toml"
design = "designs/mat_top.json"

# Give every tool 3 times its usual time-out, for a design of this size
patience = 3

[files]
synth = "build/mat_top/1_synth.v"
odb = "build/mat_top/6_final.odb"
gds = "build/mat_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mat_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mat_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macro_models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "mat_stage"
lef = "build/mat_top/abstract/mat_stage.lef"
gds = "build/mat_stage/6_final.gds"
lib = { slow = "build/mat_top/abstract/mat_stage_ss.lib", typical = "build/mat_top/abstract/mat_stage_tt.lib", fast = "build/mat_top/abstract/mat_stage_ff.lib" }

# Resets, asserted at once and released through the two-flop reset synchronizers (specification,
# section Synchronization and distribution)
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset into its reset synchronizer"

# Top ring node handshake, each level through a two-flop synchronizer (specification, section
# Handshake between the clocks)
[[crossing]]
scheme = "synchroniser"
from = ["u_top_node.request", "u_top_node.acknowledge", "u_top_node.core_reset_flag"]
reason = "four-phase request and acknowledge, and the core side's reset flag, each into a two-flop synchronizer"

# Command and result registers, held while the handshake is up
[[crossing]]
scheme = "qualified"
from = ["u_top_node.command_opcode", "u_top_node.command_table", "u_top_node.command_index"]
reason = "the core side copies the held command register only after its synchronizer has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_top_node.core_result"]
reason = "the ring side copies the held result register only after its synchronizer has seen the acknowledge"

# Scan flops and chains are put in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after placement and stitched by location between the last stage and the scan outputs"

# Port budgets beyond the specification's, as the SDC writes them
[[timing.port]]
name = "scan_in[8]"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[8]"
output_ns = [0.0, 5.0]

# Core scan chains take the header ports' budgets
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.355]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.4]

# Shift mode keeps the functional budgets
[[timing.port]]
name = "hdr_in_*"
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "hdr_out_*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Coverage exclusions
[[coverage.exclude]]
module = "mat_counter_access"
text = ["default: begin"]
reason = "the access state has three codes in two bits, and no input leads to the fourth"

[[coverage.exclude]]
module = "mat_ring_node"
text = ["if (acknowledge_seen) begin", "RING_HOLD: begin", "if (!acknowledge_seen) begin"]
reason = "RING_HOLD is entered only when a command is accepted while the acknowledge from before a ring reset is still seen high, which a ring reset of the specification's minimum length rules out (specification, section Minimum lengths). The state stays to protect the handshake from a shorter reset. The same two tests of the acknowledge stand in RING_REQUEST and RING_COMPLETE, where the bench covers them, and these texts leave them out as well"

# Power from the workload run, with the ring clock at the period that the func mode signs off
[power]
workload = "test=workload +ring_ns=10"
