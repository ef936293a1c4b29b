source $env(ROOT)/flow/part/setup.tcl
source $env(ROOT)/flow/scan.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65

# SCAN CHAINS
# Chains 0 to 6 take the core flops and chain 7 the ring flops, each stitched in the order
# in which the first placement put them.
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [list scan_in\[$chain\] scan_out\[$chain\] clk]
}
lappend chains [list {scan_in[7]} {scan_out[7]} ring_clk]
scan_stitch $chains
global_placement -incremental -timing_driven -density 0.65

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement

# SLVT is freed from here on, for the setup repair of the placed paths.
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL SDF*_SL ICG*_SL DFF*_SL DHL*_SL DLL*_SL}
repair_timing -setup
detailed_placement
check_placement

# SAVE
write_db place.odb
write_def place.def
write_verilog place.v

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > hold_paths.rpt
report_failing_paths > failing_paths.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > electrical.rpt
global_route -allow_congestion -congestion_report_file congestion.rpt
