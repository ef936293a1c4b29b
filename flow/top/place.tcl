source $env(ROOT)/flow/top/setup.tcl
source $env(ROOT)/flow/scan.tcl
source $env(ROOT)/flow/top/settings.tcl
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

# STORE CHANNELS
# Each store channel takes the macros' pins from both sides and the words that run along its
# columns. Placed like the rest of the die, the eastern channel held four cells a square
# micron between the middle macro rows, and the router left 95% of its violations there
# (runs/top_route_channels.rst). The channels now hold only their columns' registers and the
# logic that serves one column, by region (floorplan.tcl); a density limit over them as well
# left the legalizer no place for those registers (DPL-0036).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_blockages {}

# CORNER DENSITY
# Where the band above the store meets the gap, the input beats, the scheduler's and DMA's
# wires to the partitions and the gap's own registers all turn; placed at the common density,
# the global route asked for 133% of the tracks there. Placement keeps that corner sparser.
set store_top [expr {[[[$block findInst {u_ctx_store.g_store[14].u_sram.u_macro}] getBBox] yMax] / double($dbu)}]
set part_x0 [expr {[[[$block findInst u_part0] getBBox] xMin] / double($dbu)}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set corner [odb::dbBlockage_create $block [expr {round(($part_x0 - $corner_width) * $dbu)}] \
  [expr {round($store_top * $dbu)}] [expr {round($part_x0 * $dbu)}] [expr {round($die_top * $dbu)}]]
$corner setMaxDensity $corner_density
lappend channel_blockages $corner

# scan_en is held by case analysis in both sign-off modes; the flow leaves it free only for
# hold repair on the shift paths, so its setup at the core period means nothing.
set_false_path -setup -from [get_ports scan_en]

# GLOBAL PLACEMENT
# Both placements keep every cell in the strip of its side; the first adds no buffers, which
# would join no side. Once the sides were let go after the first placement, the timing-driven
# one drew the input distributor's feed registers and the top's link registers up to 600 um
# east, and repair strung their wires with over 11,000 buffers through the middle channel
# (runs/top_route_congestion.rst). The sides are let go only for repair. At a density of 0.5
# rather than 0.65 the store side's logic spreads over its channels and the band above the
# store, and the global route's shortfall fell from 14,229 gcell edges to 278.
global_placement -density 0.5 -keep_resize_below_overflow 0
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
# A partition pin whose wire reaches several cells of the top (a band slice's flags and
# entries, for one) gets one buffer of its own at that end, so that the wire from the pin is a
# single wire again and its end is placed like the others. Left to repair, such wires were
# strung with up to 25 buffers along the middle channel, and the router left 76,000 shorts on
# M6 there.
set end_buffers 0
foreach net [lsort -unique $link_nets] {
  set db_net [sta::sta_to_db_net $net]
  set part_iterms {}
  set others {}
  foreach iterm [$db_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend part_iterms $iterm
    } else {
      lappend others $iterm
    }
  }
  if {[llength $part_iterms] != 1 || [llength $others] < 2 || [llength [$db_net getBTerms]] > 0} continue
  set part_iterm [lindex $part_iterms 0]
  set name link_end_$end_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$part_iterm isOutputSignal]} {
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm Y] connect $inner
  } else {
    $part_iterm disconnect
    $part_iterm connect $inner
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm Y] connect $inner
  }
  set first [[lindex $others 0] getInst]
  $buffer setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
  $buffer setPlacementStatus PLACED
  incr end_buffers
}
puts "LINKS $end_buffers partition wires to several cells of the top get a buffer at their end"
set link_nets {}
foreach part {u_part0 u_part1 u_part2 u_part3} {
  foreach pin [get_pins -quiet [list $part/restore_* $part/spill_* $part/feed_* $part/tok_* $part/hist_*]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend link_nets $net
    }
  }
}
foreach net [lsort -unique $link_nets] {
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 2} {
    lappend point_to_point $net
  }
}
steer_nets M6-M7 [lsort -unique $link_nets]
set_dont_touch $point_to_point
puts "LINKS [llength $point_to_point] of [llength [lsort -unique $link_nets]] partition nets kept unbuffered"

# LINK ENDS
# The top's cell at the far end of each such wire stands beside the partition column that
# the wire enters first: in the gap for west-edge pins, in the east strip for east-edge pins.
# For the partition beside it, it stands level with the pin; for the far partition of the
# row, level with the same share of the near partition's M6 band, so that the wire crosses
# that band straight and turns to its pin in the vertical channel. Left where the first
# placement put it, about the middle of the die, the wire ran along the middle channel
# instead, and the router left 34,600 shorts on M6 there. Each end is held where it is put.
# A driver is made strong first, since it drives up to 400 um of wire alone.
proc m6_band {part} {
  set master [$part getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tops {}
  set bottoms {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M6"} continue
    lappend tops [$box yMax]
    lappend bottoms [$box yMin]
  }
  if {[llength $tops] != 2} {
    error "[$master getName] has [llength $tops] M6 obstructions, not the two around its band"
  }
  set low [lindex [lsort -integer $tops] 0]
  set high [lindex [lsort -integer $bottoms] end]
  set height [$master getHeight]
  set box [$part getBBox]
  switch [$part getOrient] {
    R0 { return [list [expr {[$box yMin] + $low}] [expr {[$box yMin] + $high}]] }
    MX { return [list [expr {[$box yMin] + $height - $high}] [expr {[$box yMin] + $height - $low}]] }
    default { error "[$part getName] stands [$part getOrient]; its band is known for R0 and MX only" }
  }
}

set ends {}
set pin_range {}
foreach net $point_to_point {
  set part_iterm ""
  set end_iterm ""
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "lzd_part"} {
      set part_iterm $iterm
    } else {
      set end_iterm $iterm
    }
  }
  if {$part_iterm eq "" || $end_iterm eq ""} continue
  set part [$part_iterm getInst]
  set pin_box [$part_iterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set edge [expr {abs([$pin_box xMin] - [[$part getBBox] xMin]) < abs([$pin_box xMax] - [[$part getBBox] xMax]) ? "west" : "east"}]
  lappend ends [list $end_iterm $part $edge $pin_y $part_iterm]
  set key "[$part getName] $edge"
  if {![dict exists $pin_range $key]} {
    dict set pin_range $key [list $pin_y $pin_y]
  }
  lassign [dict get $pin_range $key] low high
  dict set pin_range $key [list [expr {min($low, $pin_y)}] [expr {max($high, $pin_y)}]]
}

# The partition of the same row in the other column, and the x where the ends stand.
proc row_partner {part} {
  set block [ord::get_db_block]
  set y [[$part getBBox] yMin]
  set x [[$part getBBox] xMin]
  foreach other [$block getInsts] {
    if {$other eq $part || [$other getMaster] ne [$part getMaster]} continue
    if {[[$other getBBox] yMin] == $y && [[$other getBBox] xMin] != $x} {
      return $other
    }
  }
  error "[$part getName] has no partner in its row"
}

# LINK REPEATERS
# A wire that crosses the near partition and then turns to the far one's pin ran 300 to 450 um
# unbuffered: its slew reached 1.1 ns and the far partitions' link paths missed by up to
# 166 ps after the clock tree. Each gets a repeater in the vertical channel, level with its
# crossing of the near partition's band, so that the crossing and the turn to the pin are
# driven apart. The repeater stands between the partition pin and the rest of the wire.
proc link_repeater {part_iterm part partner y} {
  global link_repeaters
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set west_edge [expr {min([[$part getBBox] xMax], [[$partner getBBox] xMax])}]
  set east_edge [expr {max([[$part getBBox] xMin], [[$partner getBBox] xMin])}]
  set name link_repeater_[llength $link_repeaters]
  set repeater [odb::dbInst_create $block $master $name]
  set stub [odb::dbNet_create $block ${name}_net]
  set net [$part_iterm getNet]
  $net setDoNotTouch 0
  $part_iterm disconnect
  if {[$part_iterm isOutputSignal]} {
    $part_iterm connect $stub
    [$repeater findITerm A] connect $stub
    [$repeater findITerm Y] connect $net
  } else {
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $stub
    $part_iterm connect $stub
  }
  $net setDoNotTouch 1
  $stub setDoNotTouch 1
  $repeater setLocation [expr {($west_edge + $east_edge - [$master getWidth]) / 2}] [expr {$y - [$master getHeight] / 2}]
  $repeater setPlacementStatus PLACED
  lappend link_repeaters $repeater
  return $repeater
}
set link_repeaters {}

set dbu [$block getDbUnitsPerMicron]
set end_offset [expr {round(3.0 * $dbu)}]
set link_ends {}
set far_ends 0
foreach entry $ends {
  lassign $entry end_iterm part edge pin_y part_iterm
  set partner [row_partner $part]
  set west_column [expr {[[$part getBBox] xMin] < [[$partner getBBox] xMin]}]
  set near [expr {($edge eq "west") == $west_column}]
  set beside [expr {$near ? $part : $partner}]
  if {$near} {
    set y $pin_y
  } else {
    lassign [m6_band $partner] band_low band_high
    lassign [dict get $pin_range "[$part getName] $edge"] low high
    set margin [expr {round(2.0 * $dbu)}]
    set share [expr {$high > $low ? double($pin_y - $low) / ($high - $low) : 0.5}]
    set y [expr {round($band_low + $margin + $share * ($band_high - $band_low - 2 * $margin))}]
    incr far_ends
    lappend link_ends [link_repeater $part_iterm $part $partner $y]
  }
  # Four columns of ends 4 um apart, so that they form no single wall of cells.
  set offset [expr {$end_offset + ([llength $link_ends] % 4) * round(4.0 * $dbu)}]
  set x [expr {$edge eq "west" ? [[$beside getBBox] xMin] - $offset : [[$beside getBBox] xMax] + $offset}]
  set inst [$end_iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^INVx\d+_} $master]} {
    replace_cell [$inst getName] INVx8_ASAP7_75t_R
  } elseif {[regexp {^BUFx\d+f?_} $master]} {
    replace_cell [$inst getName] BUFx12f_ASAP7_75t_R
  }
  $inst setLocation [expr {$edge eq "west" ? $x - [[$inst getMaster] getWidth] : $x}] \
    [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  # An end buffer made above belongs to no side, and the legalizer keeps such a cell out of
  # every side's region: the 817 end buffers of 698ed2b went to the vertical channel instead,
  # 270 um from their slices, and the path through each took up to 30 repair buffers.
  if {[$inst getGroup] eq "NULL"} {
    [$block findGroup [expr {$edge eq "west" ? "link_side" : "token_side"}]] addInst $inst
  }
  lappend link_ends $inst
}
set link_ends [lsort -unique $link_ends]
detailed_placement
foreach inst $link_ends {
  $inst setPlacementStatus FIRM
}
puts "LINKS [llength $link_ends] link ends and repeaters placed and held, $far_ends ends level with a band, [llength $link_repeaters] repeaters"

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
global_placement -incremental -timing_driven -density 0.5

# REPAIR AND LEGALIZATION
# Repair buffers join no side, so the sides go before them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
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
