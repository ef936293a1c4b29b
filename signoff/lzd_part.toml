include = "signoff/lzd_part.limits.toml"
design = "designs/lzd_part.json"

[files]
synth = "build/lzd_part/synth/synth.v"
def = "build/lzd_part/final/final.def"
gds = "build/lzd_part/final.gds"

# PORT BUDGETS
# The partition's own budgets and loads, from the top's wires (the plan's floorplan section).
# Outputs leave 0.40 ns to the top, for a far link's repeater, band crossing and slice enables.
# The input requests run farthest, to the input distributor by the die's west edge.
[[timing.port]]
name = "restore_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 70

[[timing.port]]
name = "spill_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 70

[[timing.port]]
name = "feed_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 100

[[timing.port]]
name = "tok_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 70

[[timing.port]]
name = "hist_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 70

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/lzd_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzd_part_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first placement"

# The partition is tested where it stands, in the top-level bench, which also needs the
# top's macros.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# CLOCK DOMAIN CROSSINGS
# The ring node passes its request and acknowledgement through two-flop synchronizers, and
# holds address, data and direction steady while they cross (the plan's clocking section).
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.request"]
reason = "request and acknowledge of the ring node's four-phase handshake, each through lzd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.align2"]
reason = "the core's reset state, read by the ring side through lzd_sync so that it answers with err while the core is in reset"

[[crossing]]
scheme = "other"
from = ["u_ring_node.hold_addr", "u_ring_node.hold_data", "u_ring_node.hold_write"]
to = ["u_ring_node.core_addr", "u_ring_node.core_wdata", "u_ring_node.core_write"]
reason = "held by the ring side from request to acknowledge; the core samples them every cycle and uses them only on its synchronized request, which the bench checks"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data"]
to = ["u_ring_node.out_data"]
reason = "held by the core side from its acknowledge on; the ring side captures it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.release1", "u_core_reset.release2"]
reason = "asynchronous core reset into the first two stages of its synchronizers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.release1", "u_ring_reset.release2"]
reason = "asynchronous ring reset into the first two stages of its synchronizer"
