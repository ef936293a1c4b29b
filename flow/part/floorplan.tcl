source $env(ROOT)/flow/part/setup.tcl
source $env(ROOT)/flow/part/settings.tcl
source $env(ROOT)/flow/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# OUTLINE
# The area counts every flop as the scan flop that replaces it, since the outline must hold
# the netlist after the swap.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_master [scan_master_for $master]
  if {$scan_master ne "NULL"} {
    set master $scan_master
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]

# Width on a grid of 0.432 um (sites and M5 tracks), height on 2.16 um (rows and M4 tracks).
set width [expr {0.432 * ceil(sqrt($core_area * $target_aspect) / 0.432)}]
set height [expr {2.16 * ceil($core_area / $width / 2.16)}]
puts "OUTLINE cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, die [format %.3f $width] x [format %.3f $height] um"
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# SET BLOCKS
# Each set is a block of two columns back to back: the west column is R0 with its pins
# facing west, the east column MY with its pins facing east. The column that faces the
# lanes holds the first four probability macros; the other holds the last pair and the tail.
# The two rows of each half of a block meet at a channel across the middle, inside the M6
# band, so that M2 and M4 can carry wires past the macros where M6 is taken.
set macro_width 16.72
set macro_height 42.0
set block_width [expr {2 * $macro_width}]
set column_step [expr {0.432 * ceil($macro_width / 0.432)}]
set row_step [expr {2.16 * ceil($macro_height / 2.16)}]
set lower_row 2.16
set upper_row [expr {2.16 * floor(($height - 2.16 - $macro_height) / 2.16)}]
set row_y [list $lower_row [expr {$lower_row + $row_step}] [expr {$upper_row - $row_step}] $upper_row]

# A set macro's set and place in it, from its name (u_set2.g_macro[4]... or g_set[2].u_set.u_tail...);
# the tail counts as macro 6.
proc set_macro {name} {
  if {![regexp {^(?:u_set(\d+)|g_set\\?\[(\d+)\\?\]\.u_set)\.(?:g_macro\\?\[(\d)\\?\]|u_tail)} $name \
        -> plain generated macro_index]} {
    error "macro $name belongs to no set"
  }
  if {$macro_index eq ""} {
    set macro_index 6
  }
  list [expr {$plain ne "" ? $plain : $generated}] $macro_index
}

set sets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set sets [lindex [set_macro [$inst getName]] 0] 1
  }
}
set west_blocks [expr {[dict size $sets] / 2}]
set east_blocks [expr {[dict size $sets] - $west_blocks}]
puts "SETS [dict size $sets]: $west_blocks blocks west, $east_blocks east"

set block_x {}
set x $edge_channel
for {set index 0} {$index < $west_blocks} {incr index} {
  lappend block_x $x
  set x [expr {$x + $block_width + $pin_channel}]
}
set east_x {}
set x [expr {$width - $edge_channel - $block_width}]
for {set index 0} {$index < $east_blocks} {incr index} {
  set east_x [linsert $east_x 0 $x]
  set x [expr {$x - $block_width - $pin_channel}]
}
set block_x [concat $block_x $east_x]

proc snap {value grid} {
  expr {$grid * floor($value / $grid)}
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lassign [set_macro $name] set_index macro_index
  set west_block [expr {$set_index < $west_blocks}]
  set inner [expr {$macro_index < 4}]
  set row [expr {$inner ? $macro_index : $macro_index - 4}]
  # West blocks face the lanes with their east column, east blocks with their west column.
  set east_column [expr {$west_block ? $inner : !$inner}]
  set x [expr {[snap [lindex $block_x $set_index] 0.432] + ($east_column ? $column_step : 0)}]
  place_macro -macro_name $name -location [list $x [lindex $row_y $row]] \
    -orientation [expr {$east_column ? "MY" : "R0"}] -exact
  $inst setPlacementStatus FIRM
}

# ROWS, TAPS AND GRID
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2
source $env(ROOT)/flow/part/pdn.tcl

# M6 BAND
# A routing blockage keeps the partition's signals off M6 in the middle third; the grid's
# M6 straps were laid before it and stay.
set band_bottom [snap [expr {$height * (1.0 - $band_share) / 2}] 0.064]
set band_top [snap [expr {$height * (1.0 + $band_share) / 2}] 0.064]
set m6 [[$db getTech] findLayer $band_layer]
set dbu [$block getDbUnitsPerMicron]
odb::dbObstruction_create $block $m6 0 [expr {round($band_bottom * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round($band_top * $dbu)}]
puts "BAND $band_layer from $band_bottom to $band_top um"

# PINS
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:[expr {0.2 * $height}]-[expr {0.8 * $height}]
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:[expr {0.2 * $height}]-[expr {0.8 * $height}]
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:[expr {0.25 * $width}]-[expr {0.75 * $width}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
scan_swap scan_en

write_db floorplan.odb
write_def floorplan.def
report_design_area
