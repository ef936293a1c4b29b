source $env(ROOT)/flow/top/setup.tcl
source $env(ROOT)/flow/scan.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# PARTITION LINKS
# Links, feed, token and history wires of the partitions cross the near partition in its M6
# band or over it on M7, so they are estimated, repaired and routed on those layers.
set link_nets {}
foreach part {u_part0 u_part1 u_part2 u_part3} {
  foreach pin [get_pins -quiet [list $part/restore_* $part/spill_* $part/feed_* $part/tok_* $part/hist_*]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend link_nets $net
    }
  }
}
set_net_routing -layers M6-M7 [lsort -unique $link_nets]

# scan_en is held by case analysis in both sign-off modes; the flow leaves it free only for
# hold repair on the shift paths, so its setup at the core period means nothing.
set_false_path -setup -from [get_ports scan_en]

# GLOBAL PLACEMENT
# The first placement keeps every cell in the strip of its side, without adding buffers,
# which would join no side. The sides are then let go, so that repair and the later
# placements can use the channels too, starting from where the sides put the cells.
global_placement -density 0.65 -keep_resize_below_overflow 0
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
# The partitions' chains pass through the top by wire. The top's own flops take chains 32 to
# 34 on the core clock and chain 35 on the ring clock, stitched in the order in which the
# first placement put them.
set chains {}
for {set chain 32} {$chain < 35} {incr chain} {
  lappend chains [list scan_in\[$chain\] scan_out\[$chain\] clk]
}
lappend chains [list {scan_in[35]} {scan_out[35]} ring_clk]
scan_stitch $chains

# No buffer can stand over a partition, so repair would lead these wires round it through
# the channels; the point-to-point ones stay single wires driven by the registers at either
# end. Nets that feed several partitions, such as the input beat, keep their buffer trees.
set point_to_point {}
foreach net [lsort -unique $link_nets] {
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 2} {
    lappend point_to_point $net
  }
}
set_dont_touch $point_to_point
puts "LINKS [llength $point_to_point] of [llength [lsort -unique $link_nets]] partition nets kept unbuffered"
global_placement -incremental -timing_driven -density 0.65

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement

# SLVT is freed here only, for the setup repair of the placed paths.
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
