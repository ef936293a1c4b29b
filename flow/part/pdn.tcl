# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the partition's supply pins,
# which the top meets from M7. Across the M6 band the M5 straps alone carry the supply, so
# they are 0.408 um wide: at 0.12 um the static drop in the band reached 2.2%, at 0.312 um
# 1.04% on VDD and 1.12% on VSS once the channels had their own pairs.
define_pdn_grid -name core -pins M6
set strap_pitch 5.4
set strap_offset 0.3
set strap_width 0.408
set strap_spacing 0.144
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# CHANNEL STRAPS
# The rows in the channels beside the macro columns are about 10 um wide, and on the 5.4 um
# pitch a strap of one net can fall on the rows' ends, where it gets no via to the rails.
# In the M6 band that left one net fed by one strap a channel and the other by two (VSS
# 1.62% against VDD 0.99% beside the set blocks). Each channel therefore takes a pair at
# every half pitch between the regular ones where it lies wholly over the channel's rows.
set channel_halo 2.0
set macro_spans {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bounds [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lappend macro_spans [list [expr {[$bounds xMin] / double($dbu) - $channel_halo}] \
    [expr {[$bounds xMax] / double($dbu) + $channel_halo}]]
}
set edges [list [list -inf 0.0]]
foreach span [lsort -real -index 0 $macro_spans] {
  lassign [lindex $edges end] -> last
  lassign $span low high
  if {$low <= $last} {
    lset edges end 1 [expr {max($last, $high)}]
  } else {
    lappend edges $span
  }
}
lappend edges [list $width inf]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
for {set index 1} {$index < [llength $edges]} {incr index} {
  set left [lindex $edges [expr {$index - 1}] 1]
  set right [lindex $edges $index 0]
  if {$right - $left > 4 * $strap_pitch} continue
  for {set step 0} {$step * $strap_pitch < $width} {incr step} {
    set offset [expr {$strap_offset + ($step + 0.5) * $strap_pitch}]
    if {$offset < $left + 0.2 || $offset + $pair_width > $right - 0.2} continue
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $offset \
      -number_of_straps 1
    puts [format "GRID channel %.2f to %.2f um: M5 pair at %.3f um" $left $right $offset]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The macros' supply bars lie on M4; the M5 straps that cross them take them down.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# M6 BAND
# A blockage on the band keeps the M6 straps and their vias out of the top's tracks while
# the grid is laid. It is taken away again, since the floorplan lays the lasting one.
set band_bottom [expr {0.064 * floor($height * (1.0 - $band_share) / 2 / 0.064)}]
set band_top [expr {0.064 * floor($height * (1.0 + $band_share) / 2 / 0.064)}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_blockage [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $band_layer] \
  0 [expr {round($band_bottom * $dbu)}] [expr {round($width * $dbu)}] [expr {round($band_top * $dbu)}]]

pdngen
odb::dbObstruction_destroy $band_blockage

# NARROW MACRO VIAS
# Where a strap of a pair overhangs a column's pin edge, it overlaps the macro's M4 supply bars
# by only 0.144 um, and the generator lays there a two-cut array whose M4 pad is 0.096 um tall:
# an even multiple of the M4 width, which the layout rules forbid (M4.W.3), and 0.032 um from the
# signal wires that leave the macro's pins (M4.S.2). The partition's own rule check samples
# windows that miss these pads; the top's check of the merged layout reads them, 306 marks on
# the layout of c9cdfbe. The bars keep their vias from the straps that cross them whole, so these
# arrays are taken out: any supply via with an M4 pad whose height is an even multiple of 24 nm.
set m4_step [expr {round(0.024 * $dbu)}]
set narrow_vias 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      foreach shape [[$box getBlockVia] getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M4"} continue
        if {([$shape yMax] - [$shape yMin]) % (2 * $m4_step) == 0} {
          odb::dbSBox_destroy $box
          incr narrow_vias
          break
        }
      }
    }
  }
}
puts "GRID removed $narrow_vias supply vias with M4 pads of an even multiple of the M4 width"

# VIAS AT THE PIN EDGE
# A strap that starts just inside a column's pin edge (x 178.5 um against the edge at
# 178.416 um) takes the M4 supply bars down through arrays whose M4 pads stand 0.228 um wide
# beside the signal wires that leave the macro's pins, 34 M4.S.2 marks in the top's check of
# the merged layout of 333b041. The bars keep the vias of the straps further in, so supply vias
# with an M4 pad within 0.5 um of a macro's pin edge are taken out too.
set edge_reach [expr {round(0.5 * $dbu)}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bounds [$inst getBBox]
  set edge_x [$bounds xMin]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found pin_x
    if {$found && $pin_x - [$bounds xMin] > [$bounds xMax] - $pin_x} {
      set edge_x [$bounds xMax]
    }
    break
  }
  lappend pin_edges [list $edge_x [$bounds yMin] [$bounds yMax]]
}
set edge_vias 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set has_m4 0
      foreach shape [[$box getBlockVia] getBoxes] {
        if {[[$shape getTechLayer] getName] eq "M4"} {
          set has_m4 1
        }
      }
      if {!$has_m4} continue
      foreach edge $pin_edges {
        lassign $edge edge_x low high
        if {[$box yMax] < $low || [$box yMin] > $high} continue
        if {[$box xMax] < $edge_x - $edge_reach || [$box xMin] > $edge_x + $edge_reach} continue
        odb::dbSBox_destroy $box
        incr edge_vias
        break
      }
    }
  }
}
puts "GRID removed $edge_vias supply vias within 0.5 um of a macro's pin edge"
