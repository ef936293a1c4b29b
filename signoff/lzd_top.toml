include = ["signoff/lzd_top.limits.toml", "signoff/lzd_top_power.toml"]
design = "design.json"

[files]
synth = "build/lzd_top/synth/synth.v"
def = "build/lzd_top/final/final.def"
gds = "build/lzd_top/final.gds"

# PORT BUDGETS IN SHIFT MODE AND FOR SCAN
# The functional ports keep their functional budgets in shift mode; scan ports have the
# partition's 250 ps in functional mode and 4 ns in shift mode.

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "in_req_*"
modes = ["shift"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "hist_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/lzd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzd_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# The kit's model of the register file has other ports than its Liberty and LEF views.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The partition is hardened once and placed four times.
[[macro]]
name = "lzd_part"
lef = "build/lzd_part/abstract/lzd_part.lef"
gds = "build/lzd_part/final.gds"
lib = { slow = "build/lzd_part/abstract/lzd_part_SS.lib", fast = "build/lzd_part/abstract/lzd_part_FF.lib", typical = "build/lzd_part/abstract/lzd_part_TT.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first placement"

# The supply feed points are generated from the top's M9 straps.
[[rebuilt]]
committed = "signoff/lzd_top_power.toml"
built = "build/lzd_top/power_sources.toml"

# CLOCK DOMAIN CROSSINGS
# The ring node passes its request and acknowledgement through two-flop synchronizers, and
# holds address, data and direction steady while they cross (the plan's clocking section).
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ring_node.acknowledge", "u_regs.u_ring_node.request"]
reason = "request and acknowledge of the ring node's four-phase handshake, each through lzd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.align2"]
reason = "the core's reset state, read by the ring side through lzd_sync so that it answers with err while the core is in reset"

[[crossing]]
scheme = "other"
from = ["u_regs.u_ring_node.hold_addr", "u_regs.u_ring_node.hold_data", "u_regs.u_ring_node.hold_write"]
to = ["u_regs.u_ring_node.core_addr", "u_regs.u_ring_node.core_wdata", "u_regs.u_ring_node.core_write"]
reason = "held by the ring side from request to acknowledge; the core samples them every cycle and uses them only on its synchronized request, which the bench checks"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring_node.read_data"]
to = ["u_regs.u_ring_node.out_data"]
reason = "held by the core side from its acknowledge on; the ring side captures it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.release1", "u_core_reset.release2", "u_west_reset.release1", "u_west_reset.release2", "u_east_reset.release1", "u_east_reset.release2"]
reason = "asynchronous core reset into the first two stages of its synchronizers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.release1", "u_ring_reset.release2"]
reason = "asynchronous ring reset into the first two stages of its synchronizer"

# The partitions take the raw resets into synchronizers of their own, which the partition's
# configuration lists and its crossings check judges. At the top the partition is a view, and
# the reset scheme wants flip-flops at the raw reset's end, so these stand as other.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*.rst_n"]
reason = "asynchronous core reset into each partition, whose own synchronizers take it (partition configuration, crossings)"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_part*.ring_rst_n"]
reason = "asynchronous ring reset into each partition, whose own synchronizer takes it (partition configuration, crossings)"

# Scan data enters the partitions' chains straight from the top's scan ports.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "scan data into the partitions' chains; scan_en holds each chain's multiplexers on their functional inputs outside shift, and the top's scan shift simulation drives the chains end to end"
