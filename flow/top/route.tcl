# LIBRARIES
# Both corners, as in the clock tree stage, so that hold stays repaired at the fast one.
set part_views $env(ROOT)/build/lzd_part/abstract
define_corners ss ff
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $part_views/lzd_part.lef] {
  read_lef $lef
}
foreach lib [concat $env(LAYOUT_LIBS_SS) $env(MACRO_LIBS) $part_views/lzd_part_SS.lib] {
  read_liberty -corner ss $lib
}
foreach lib [concat $env(LAYOUT_LIBS_FF) $env(MACRO_LIBS) $part_views/lzd_part_FF.lib] {
  read_liberty -corner ff $lib
}

# DESIGN
read_db $env(IN_FILE)
set ::clock_tree_built 1
read_sdc $env(ROOT)/constraints/lzd_top_func.sdc
# The scan enable stays free for hold repair of the shift paths; its setup at the core
# period means nothing, since sign-off holds it by case analysis.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL DFF*_SL DHL*_SL DLL*_SL}
source $env(ROOT)/flow/top/settings.tcl
source $env(ROOT)/flow/top/hold.tcl

# LAYERS
# Signals route on M2 to M7 and clocks on M4 to M7; M1 carries only the ways into pins, and
# M8 and M9 the supplies.
set_routing_layers -signal M2-M7 -clock M4-M7
dict for {layer share} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
# A congestion report left from an earlier run would stop the stage, so it goes first.
file delete -force congestion.rpt
global_route -allow_congestion -congestion_report_file congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The global route's overflow is counted and its database kept for the congestion map. The
# detailed router goes on from it: once the store side was spread out, the overflow left was
# a track or two in a few hundred gcell edges (runs/top_route_congestion.rst), and the
# detailed router's own violations decide the stage.
set overflow 0
if {[file exists congestion.rpt]} {
  set congestion [open congestion.rpt]
  set overflow [regexp -all {violation type} [read $congestion]]
  close $congestion
}
puts "ROUTE global route overflows in $overflow listed gcells"
write_db route_global.odb

# REPAIR ON GLOBAL ROUTES
# None. Slew and hold repair on the global routes added 9,796 hold buffers to the store side's
# channels, and the detailed router's first pass then left 392,985 violations, against
# 169,916 without it (runs/top_route_congestion.rst). Hold stands as the clock tree stage
# left it.

# ANTENNAS
# The kit states no antenna rules, so this check finds nothing unless a view adds some.
check_antennas

# DETAILED ROUTE
# The partitions' clock, reset, ring and scan pins stand on M5 at their edges that face the
# middle channel, two M5 tracks apart. Reached through a via inside the pin, the wire lands
# on M6 within the partition's M6 obstruction, where the router cannot mend it: 1,900 of the
# 2,390 violations that it left (runs/top_route_channels.rst). Vias stay inside pins only up
# to M4, so an M5 pin is left on M5, out of the partition, before the wire climbs.
detailed_route -output_drc route_drc.rpt -droute_end_iter $route_iterations \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M4

# FILLERS
# Fillers and decaps of every threshold flavour, since each flavour's implant must meet its
# neighbour's; with the RVT fillers alone the step stopped on the LVT rows.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
global_connect
check_placement

# SAVE
write_db route.odb
write_def route.def
