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
steer_nets M6-M7 [lsort -unique $link_nets]

# scan_en is held by case analysis in both sign-off modes; the flow leaves it free only for
# hold repair on the shift paths, so its setup at the core period means nothing.
set_false_path -setup -from [get_ports scan_en]

# GLOBAL PLACEMENT
# Both placements keep every cell in the strip of its side; the first adds no buffers, which
# would join no side. Once the sides were let go after the first placement, the timing-driven
# one drew the input distributor's feed registers and the top's link registers up to 600 um
# east, and repair strung their wires with over 11,000 buffers through the middle channel
# (runs/top_route_congestion.rst). The sides are let go only for repair.
global_placement -density 0.65 -keep_resize_below_overflow 0
set block [ord::get_db_block]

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

# The chain with the highest x takes the store side's eastern flops and the whole token side,
# and its serpentine crosses the die in every band. Its flops then hang on two-pin wires
# between far ends and slide into the middle channel. It is linked again, store side first,
# with a single step across the die.
proc chain_units {in_port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $in_port] getNet]
  set units {}
  set first_stage ""
  while {$net ne "NULL"} {
    set flop ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop [$iterm getInst]
      }
    }
    if {$flop eq ""} break
    if {[regexp {\.stage1$} [lindex [split [$flop getName] $] 0]]} {
      set first_stage $flop
    } else {
      lassign [$flop getLocation] x y
      set members [expr {$first_stage eq "" ? [list $flop] : [list $first_stage $flop]}]
      lappend units [list [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] $members]
      set first_stage ""
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $units
}

set middle [expr {[[$block getDieArea] xMax] / 2.0 / [$block getDbUnitsPerMicron]}]
set store_units {}
set token_units {}
foreach unit [chain_units {scan_in[34]}] {
  if {[lindex $unit 0 0] < $middle} {
    lappend store_units $unit
  } else {
    lappend token_units $unit
  }
}
set flops {}
foreach unit [concat [scan_order $store_units 5.0] [scan_order $token_units 5.0]] {
  lappend flops {*}[lindex $unit 1]
}
# Relinking frees the old last flop's output from the scan port, and a flop whose output then
# drives nothing else would be taken out with it.
set old_end_loads 0
foreach iterm [[[$block findBTerm {scan_out[34]}] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    incr old_end_loads
  }
}
if {$old_end_loads == 0} {
  error "the last flop of chain 34 drives nothing but the scan port"
}
scan_link_chain {scan_in[34]} {scan_out[34]} $flops
puts "SCAN chain scan_in\[34\] linked again: [llength $store_units] store side and [llength $token_units] token side units"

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

# LINK ENDS
# The first placement put the top's cell at the far end of each such wire at the edge of its
# strip nearest the pin. Later placements would pull it towards the pin and out round the
# partition in between, so it is held where it stands. A driver is made strong first, since
# it drives up to 400 um of wire alone.
set link_ends {}
foreach net $point_to_point {
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^INVx\d+_} $master]} {
      replace_cell [$inst getName] INVx8_ASAP7_75t_R
    } elseif {[regexp {^BUFx\d+f?_} $master]} {
      replace_cell [$inst getName] BUFx12f_ASAP7_75t_R
    }
    lappend link_ends $inst
  }
}
set link_ends [lsort -unique $link_ends]
detailed_placement
foreach inst $link_ends {
  $inst setPlacementStatus FIRM
}
puts "LINKS [llength $link_ends] link ends held in place"

# DRAINED FLAGS
# The drained flags cross from the token side to the scheduler over two registers; the second
# stands in the middle channel halfway across the die, so that each register drives half the
# way.
set die [$block getDieArea]
set channel_y [expr {([[[$block findInst u_part0] getBBox] yMax] + [[[$block findInst u_part2] getBBox] yMin]) / 2}]
foreach inst [$block getInsts] {
  if {![string match {part_drained*} [$inst getName]]} continue
  $inst setLocation [expr {[$die xMax] / 2}] $channel_y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match {part_drained*} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
global_placement -incremental -timing_driven -density 0.65

# REPAIR AND LEGALIZATION
# Repair buffers join no side, so the sides go before them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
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
