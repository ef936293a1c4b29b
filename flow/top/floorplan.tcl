source $env(ROOT)/flow/top/setup.tcl
source $env(ROOT)/flow/top/settings.tcl
source $env(ROOT)/flow/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  expr {$grid * ceil($value / $grid - 1e-9)}
}

proc snap_down {value grid} {
  expr {$grid * floor($value / $grid + 1e-9)}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# OUTLINE
# Widths go on a grid of 0.432 um (sites and M5 tracks), heights on 2.16 um (rows and M4 tracks).
lassign [master_size lzd_part] part_width part_height
lassign [master_size fakeram7_256x256] store_width store_height
set column_step [snap_up $store_width 0.432]
set row_step [snap_up $store_height 2.16]
set west_channel [snap_up $store_channel_west 0.432]
set east_channel [snap_up $store_channel_east 0.432]
set pair_gap [snap_up $store_pair_gap 0.432]
set strip_width [expr {4 * $column_step + $west_channel + $east_channel + $pair_gap}]

set part_x0 [snap_up [expr {$strip_width + $strip_gap}] 0.432]
# The channels between partitions round down to the grid, since 12 um is their upper bound.
set part_x1 [snap_down [expr {$part_x0 + $part_width + $part_channel}] 0.432]
set part_y1 [snap_down [expr {$part_height + $part_channel}] 2.16]
set width [snap_up [expr {$part_x1 + $part_width + $east_strip}] 0.432]
# The die is as tall as the partition rows or the store columns with the logic band above
# them, whichever is taller.
set height [snap_up [expr {max($part_y1 + $part_height, 4 * $row_step + $store_logic_height)}] 2.16]
puts [format "OUTLINE die %.3f x %.3f um, ratio %.2f, partitions %.3f x %.3f um" \
  $width $height [expr {$width / $height}] $part_width $part_height]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# PARTITIONS
# The north row is mirrored, which moves each M4 pin to the height H - y. The row's offset
# is chosen so that those heights fall on the M4 tracks again; on the track-aligned
# 2.16 um grid alone they fell between tracks and the router found no way into 1,388 pins.
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_origin [expr {[lindex [$m4_grid getGridPatternY 0] 0] / double($dbu)}]
set m4_pitch [expr {[lindex [$m4_grid getGridPatternY 0] 2] / double($dbu)}]
set pin_y ""
foreach mterm [[$db findMaster lzd_part] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4" && $pin_y eq ""} {
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
}
if {$pin_y eq ""} {
  error "lzd_part has no M4 pin to align the mirrored row on"
}
set shift [expr {fmod($m4_origin + $pin_y - $part_height - $part_y1, $m4_pitch)}]
if {$shift < 0} {
  set shift [expr {$shift + $m4_pitch}]
}
set part_y1 [expr {$part_y1 + $shift}]
if {$part_y1 + $part_height > $height + 1e-6} {
  error "the mirrored partition row at $part_y1 um leaves the die"
}
puts [format "PARTITIONS north row at y %.3f um, %.3f um above the grid, middle channel %.3f um" \
  $part_y1 $shift [expr {$part_y1 - $part_height}]]
dict for {name spot} $partitions {
  lassign $spot column row orientation
  set x [expr {$column ? $part_x1 : $part_x0}]
  set y [expr {$row ? $part_y1 : 0.0}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# CONTEXT STORE
# Slot s takes row s mod 4 of the pair s / 4; its two macros face each other across the
# pair's channel, the first half MY on the west, the second R0 on the east. The two pairs
# stand back to back, a gap apart.
set column_x [list 0.0 [expr {$column_step + $west_channel}] [expr {2 * $column_step + $west_channel + $pair_gap}] \
                   [expr {3 * $column_step + $west_channel + $east_channel + $pair_gap}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set name [$inst getName]
  if {![regexp {g_store\\?\[(\d+)\\?\]} $name -> index]} {
    error "store macro $name has no index"
  }
  set slot [expr {$index / 2}]
  set half [expr {$index % 2}]
  set column [expr {2 * ($slot / 4) + $half}]
  set row [expr {$slot % 4}]
  place_macro -macro_name $name -location [list [lindex $column_x $column] [expr {$row * $row_step}]] \
    -orientation [expr {$half ? "R0" : "MY"}] -exact
  $inst setPlacementStatus FIRM
}

# STREAM TABLE
# The table sits above the store, in the scheduler's area, with its pins facing east.
set table_y [snap_up [expr {4 * $row_step + 4.0}] 2.16]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  place_macro -macro_name [$inst getName] -location [list [snap_up 4.0 0.432] $table_y] -orientation MY -exact
  $inst setPlacementStatus FIRM
}

# ROWS, TAPS AND GRID
# The channel between the partition columns keeps a column of rows in its middle for the
# repeaters of the links that cross a partition (place.tcl); along the partitions' edges it
# stays free of cells for their pins: those rows are cut out before the taps go in.
proc keep_free {x0 x1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cut_low [expr {round($x0 * $dbu)}]
  set cut_high [expr {round($x1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $cut_low || [$box xMin] >= $cut_high} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($cut_low - $row_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$site_width * (($cut_high + $site_width - 1) / $site_width)}]
    set right_sites [expr {($row_end - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}
keep_free [expr {$part_x0 + $part_width}] [expr {$part_x0 + $part_width + $vertical_channel_pin_room}]
keep_free [expr {$part_x1 - $vertical_channel_pin_room}] $part_x1

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2
source $env(ROOT)/flow/top/pdn.tcl

# UNIT REGIONS
# Every cell of the top belongs to the store side (west strip), the link side (the gap) or
# the token side (east strip). Registers go by their unit or name, ports and partition pins
# by their edge, and the unnamed logic takes the side of most of its neighbours, found over a
# few passes. Without this the placer pulls the scheduler's and DMA's logic towards the far
# partitions.
proc side_of_term {name} {
  global east_pins
  foreach pattern [concat $east_pins tok_* hist_*] {
    if {[string match $pattern $name]} {
      return east
    }
  }
  foreach pattern {restore_* spill_* feed_*} {
    if {[string match $pattern $name]} {
      return link
    }
  }
  return west
}

# The side of a store macro's pins: the region of its column's registers.
proc store_column_of {macro} {
  global column_x
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {[[$macro getBBox] xMin] / double($dbu)}]
  for {set column 0} {$column < [llength $column_x]} {incr column} {
    if {abs($x - [lindex $column_x $column]) < 0.01} {
      return store_column_$column
    }
  }
  error "store macro [$macro getName] stands at x $x, in no column"
}

proc best_side {votes} {
  set best ""
  set most 0
  foreach name [lsort [dict keys $votes]] {
    if {[dict get $votes $name] > $most} {
      set most [dict get $votes $name]
      set best $name
    }
  }
  return $best
}

proc named_side {inst} {
  global east_units west_units link_cells
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  if {[regexp {^u_ctx_store\.column_\w+\\?\[(\d+)\\?\]} $name -> column]} {
    return store_column_$column
  }
  # A band slice stands at the end of its path that the top's units hold: those of the
  # eastern partitions' links and feed in the gap, those of the western partitions' tokens
  # and history in the east strip.
  if {[string match u_slice_part\[13\]_* $unit]} {
    return link
  } elseif {[string match u_slice_part\[02\]_* $unit]} {
    return east
  }
  foreach pattern $link_cells {
    if {[string match $pattern $name]} {
      return link
    }
  }
  set unit [lindex [split $name .] 0]
  if {$unit in $east_units} {
    return east
  } elseif {$unit in $west_units} {
    return west
  }
  return ""
}

set side {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lappend cells $inst
  set named [named_side $inst]
  if {$named ne ""} {
    dict set side $inst $named
  }
}
# A clock gate that synthesis added carries no unit in its name; it takes the side of most
# of the registers it gates, since its enable logic comes from them too.
foreach inst $cells {
  if {[dict exists $side $inst] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set votes {west 0 link 0 east 0}
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  foreach iterm [$gated getITerms] {
    set named [named_side [$iterm getInst]]
    if {$named ne ""} {
      dict incr votes $named
    }
  }
  set best [best_side $votes]
  if {$best ne ""} {
    dict set side $inst $best
  }
}
for {set pass 0} {$pass < 12} {incr pass} {
  set changed 0
  foreach inst $cells {
    if {[dict exists $side $inst]} continue
    set votes {west 0 link 0 east 0}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach bterm [$net getBTerms] {
        dict incr votes [side_of_term [$bterm getName]]
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[[$neighbour getMaster] getName] eq "fakeram7_256x256"} {
          dict incr votes [store_column_of $neighbour]
        } elseif {[[$neighbour getMaster] isBlock]} {
          dict incr votes [side_of_term [[$other getMTerm] getName]]
        } elseif {[dict exists $side $neighbour]} {
          dict incr votes [dict get $side $neighbour]
        }
      }
    }
    set best [best_side $votes]
    # Logic joins a store column's registers only where most of its neighbours are theirs;
    # the encoder and the column select, shared by all four columns, stay on the store side.
    if {[string match store_column_* $best]} {
      set total [tcl::mathfunc::round [::tcl::mathop::+ {*}[dict values $votes]]]
      if {[dict get $votes $best] * 10 < $total * 6} {
        set best west
      }
    }
    if {$best ne ""} {
      dict set side $inst $best
      incr changed
    }
  }
  if {$changed == 0} break
}

# STORE READ SELECT
# The select of the four column words and the raw word register after it stand in a box
# of their own above the middle of the store. Left to the store side, placement drew a
# quarter of the select to the band's corner at the gap, where 760 column wires met the
# scheduler's and the DMA's wires to the partitions and the global route asked for 131% of
# the tracks. Its cone is traced back from the raw word to the column registers.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master getType] ne "CORE" ||
                [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}
set front {}
foreach inst $cells {
  if {[string match {u_ctx_store.raw_code*} [$inst getName]]} {
    dict set side $inst select
    lappend front $inst
  }
}
set select_cells [llength $front]
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_register $inst] && [[$iterm getMTerm] getName] ne "D"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [is_register $source]} continue
        if {[dict exists $side $source] && [dict get $side $source] eq "select"} continue
        dict set side $source select
        lappend next $source
        incr select_cells
      }
    }
  }
  set front $next
}
if {$select_cells < 512} {
  error "the store read select holds $select_cells cells; the raw word registers were not found"
}

# A region of one box or several, each {x0 y0 x1 y1} in um.
proc unit_region {name args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  if {[llength [lindex $args 0]] == 1} {
    set args [list $args]
  }
  foreach box $args {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  odb::dbGroup_create $region $name
}
# Each store column's registers stand in the half of its pair channel that its pins face.
set store_top [expr {4 * $row_step}]
set west_middle [expr {($store_width + [lindex $column_x 1]) / 2}]
set east_middle [expr {([lindex $column_x 2] + $store_width + [lindex $column_x 3]) / 2}]
set column_regions [list \
  store_column_0 [list $store_width $west_middle] \
  store_column_1 [list $west_middle [lindex $column_x 1]] \
  store_column_2 [list [expr {[lindex $column_x 2] + $store_width}] $east_middle] \
  store_column_3 [list $east_middle [lindex $column_x 3]]]
set select_x0 [expr {[lindex $column_x 1] - $select_overhang}]
set select_x1 [expr {[lindex $column_x 2] + $store_width + $select_overhang}]
set select_top [expr {$store_top + $select_height}]
set groups [dict create \
  west [unit_region store_side [list 0 0 $store_width $store_top] \
    [list [lindex $column_x 1] 0 [expr {[lindex $column_x 2] + $store_width}] $store_top] \
    [list [lindex $column_x 3] 0 $strip_width $store_top] [list 0 $store_top $select_x0 $height] \
    [list $select_x0 $select_top $select_x1 $height] [list $select_x1 $store_top $strip_width $height]] \
  select [unit_region store_select $select_x0 $store_top $select_x1 $select_top] \
  link [unit_region link_side $strip_width 0 $part_x0 $height] \
  east [unit_region token_side [expr {$part_x1 + $part_width}] 0 $width $height]]
set members {east 0 link 0 west 0 select 0}
foreach {name span} $column_regions {
  lassign $span x0 x1
  dict set groups $name [unit_region $name $x0 0 $x1 $store_top]
  dict set members $name 0
}
foreach inst $cells {
  set unit [lindex [split [$inst getName] .] 0]
  set cell_side [expr {[dict exists $side $inst] ? [dict get $side $inst] : "west"}]
  [dict get $groups $cell_side] addInst $inst
  dict incr members $cell_side
}
puts "REGION store side [dict get $members west] cells, store read select [dict get $members select] cells, link side [dict get $members link] cells, token side [dict get $members east] cells, store columns [lmap {name span} $column_regions {dict get $members $name}] cells"

# PINS
set west_low [expr {4 * $row_step + 2.0}]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:$west_low-[expr {$height - 2.0}]
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:*
set_io_pin_constraint -pin_names [get_ports $south_west_pins] -region bottom:2-[expr {$strip_width - 2.0}]
set_io_pin_constraint -pin_names [get_ports $south_east_pins] -region bottom:[expr {$width - $east_strip + 2.0}]-[expr {$width - 2.0}]
set_io_pin_constraint -pin_names [get_ports $clock_pins] -region bottom:[expr {$part_x0 + $part_width + 1.0}]-[expr {$part_x1 - 1.0}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
scan_swap scan_en

write_db floorplan.odb
write_def floorplan.def
report_design_area
