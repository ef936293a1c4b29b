source $env(ROOT)/flow/part/setup.tcl
source $env(ROOT)/flow/part/settings.tcl
source $env(ROOT)/$env(LAYOUT_HOOKS)

# FAST CORNER
add_fast_scene

# SLVT
# Repair after the placement may use SLVT as the placement's repair does. Barred here, the
# routed repair stopped at -32 ps on lane paths; with it, the same routed layout of bca79c5
# reached +32.8 ps in four rounds, with SLVT at 3% of the cells before.
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL SDF*_SL ICG*_SL DFF*_SL DHL*_SL DLL*_SL}

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc $env(ROOT)/constraints/lzd_part_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON GLOBAL ROUTES
# Each round reroutes the nets that the repair changed, and the new routes can detour
# again around the M6 band, so the repair runs on the new routes once more.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file congestion_$round.rpt
  estimate_parasitics -global_routing
  puts "ROUND $round"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# ANTENNAS
# The kit's technology LEF states no antenna rules and its library has no diode, so the
# check finds nothing to repair; it stays in so that a kit with rules is caught.
check_antennas -report_file antenna_global.rpt

# FILLERS
# Fillers and decaps go in ahead of detailed routing, so that the router sees their shapes.
filler_placement $filler_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
check_antennas -report_file antenna.rpt

# ROUTED REPAIR
# Detailed routing leads some nets round the set blocks in the M6 band far beyond their
# global routes (two-pin nets of 45 um ran 290 um, with 700 ps of slew), and clock nets that
# cross a block there came out up to 55 ps late. The clock trees are evened out, and limits
# and timing repaired, on the extracted wires; the changed nets are routed again and rounds
# that lose are taken back. Rounds keep any gain, since the miss left is a few ps and the
# repair stopped early for too little gain. The fillers make way for the new cells and come
# back after it.
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
remove_fillers
even_routed_clock_trees $rules $tree_max_skew $tree_repair_rounds
repair_routed $rules $setup_margin $hold_margin $routed_repair_rounds 1
filler_placement $filler_cells
global_connect
check_placement

# The router's markers after the repair's own routing, fillers in, for the routed-layout check.
drt::check_drc -output_file route_drc.rpt
check_antennas -report_file antenna.rpt

# SAVE
write_db route.odb
write_def route.def
write_verilog route.v

# REPORTS
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef route.spef
read_spef route.spef
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > hold_paths.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > electrical.rpt
