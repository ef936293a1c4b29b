# LIBRARIES
# Hold is repaired at the fast corner as well as the slow one, so both are loaded here. The
# store and table macros have one view, which serves both corners.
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
read_sdc $env(ROOT)/constraints/lzd_top_func.sdc
# The scan enable stays free for hold repair of the shift paths; its setup at the core
# period means nothing, since sign-off holds it by case analysis.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL DFF*_SL DHL*_SL DLL*_SL}
source $env(ROOT)/flow/top/settings.tcl
source $env(ROOT)/flow/top/hold.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_clock [[$block findBTerm clk] getNet]

# MACRO CLOCK PINS
# The tree builder would give the store and table macros a tree of their own, which clocks
# them well before the registers they talk to. Their clock pins leave the clock net here and
# join the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_256x256 fakeregfile_64x64}} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $core_clock} continue
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "CLOCK [llength $macro_clock_pins] macro clock pins held back"

# LINK DRIVERS
# The point-to-point links stay single wires, also where they cross a partition, and the
# small gates that drive them miss the slew limit beyond about 100 um. Each such link gets a
# strong buffer beside its driver; links that partitions drive are left to the partition.
set link_master BUFx16f_ASAP7_75t_L
set link_buffers 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  if {[string match link_repeater_* [[$driver getInst] getName]]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < $link_buffer_length * $dbu} continue

  lassign [[$driver getInst] getLocation] x y
  set buffer [odb::dbInst_create $block [$db findMaster $link_master] link_driver_$link_buffers]
  set source [odb::dbNet_create $block link_source_$link_buffers]
  $net setDoNotTouch 0
  $driver disconnect
  $driver connect $source
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $net setDoNotTouch 1
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr link_buffers
}
puts "LINKS $link_buffers long links buffered at their drivers"

# PARTITION VIEWS
# The tree counts on the partition's own tree behind its clock pin. A view written before
# that tree shows the whole clock net of the partition on the pin, several picofarads, and
# a top tree built against it is of no use.
set clock_pin_limit 20.0
foreach lib_pin [get_lib_pins */lzd_part/clk] {
  set capacitance [get_property $lib_pin capacitance]
  if {$capacitance > $clock_pin_limit} {
    error "the partition's clock pin loads $capacitance fF: its views have no clock tree"
  }
}

# TRUNK
# The partitions' clock pins face each other across the middle channel. A buffer in the
# channel at each partition column drives the two pins there, and a root buffer between the
# columns drives both; the tree builder reaches the root from the port and counts the
# partitions' insertion delay from their views. The nets this stage makes end in _net, apart
# from their buffers' names: a Verilog module has one name space for both, and the sign-off's
# netlist reader refused clk_macro_0 when a buffer and its net shared it.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set height [[$inst getMaster] getHeight]
  $inst setLocation $x [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

set part_pins {}
foreach part {u_part0 u_part1 u_part2 u_part3} {
  set iterm [[$block findInst $part] findITerm clk]
  lappend part_pins $iterm
  $iterm disconnect
}
lassign [pin_centre [lindex $part_pins 0]] west_x south_y
set east_x [lindex [pin_centre [lindex $part_pins 1]] 0]
set north_y [lindex [pin_centre [lindex $part_pins 2]] 1]
set channel_y [expr {($south_y + $north_y) / 2}]

# The root stands west of the vertical channel, whose rows are cut.
set trunk_master BUFx12f_ASAP7_75t_L
set root_x [expr {($west_x + $east_x) / 2 - 6 * $dbu}]
set trunk_root [place_buffer clk_trunk_root $trunk_master $root_x $channel_y]
set trunk_net [odb::dbNet_create $block clk_trunk_net]
[$trunk_root findITerm A] connect $core_clock
[$trunk_root findITerm Y] connect $trunk_net
set trunk_cells [list $trunk_root]
set columns [list west $west_x [list [lindex $part_pins 0] [lindex $part_pins 2]] \
                  east $east_x [list [lindex $part_pins 1] [lindex $part_pins 3]]]
foreach {column x pins} $columns {
  set branch [place_buffer clk_trunk_$column $trunk_master $x $channel_y]
  set branch_net [odb::dbNet_create $block clk_trunk_${column}_net]
  [$branch findITerm A] connect $trunk_net
  [$branch findITerm Y] connect $branch_net
  foreach iterm $pins {
    $iterm connect $branch_net
  }
  lappend trunk_cells $branch
}
foreach net [list $core_clock $trunk_net [$block findNet clk_trunk_west_net] [$block findNet clk_trunk_east_net]] {
  $net setSigType CLOCK
}
detailed_placement
set_dont_touch [lmap cell $trunk_cells {get_cells [$cell getName]}]
set_dont_touch [get_nets {clk_trunk_net clk_trunk_west_net clk_trunk_east_net}]
puts [format "CLOCK trunk in the channel at y %.3f um, branches at x %.3f and %.3f um" \
  [expr {$channel_y / double($dbu)}] [expr {$west_x / double($dbu)}] [expr {$east_x / double($dbu)}]]

# CLOCK TREE
clock_tree_synthesis -root_buf $trunk_master -max_skew 30
set_propagated_clock [all_clocks]

# MACROS ON THE REGISTER TREE
# Each macro gets a clock buffer of its own beside its clock pins, fed from the net that
# feeds the leaf buffer of the nearest register that no clock gate drives. The buffer takes
# the place of a leaf buffer, so the macro is clocked with the registers that read and write
# it; hung on the leaf net itself, several macros loaded one small leaf to 900 ps of slew.
proc free_running {iterm} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set iterm [$driver findITerm A]
  }
  return 0
}

set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isCore] && [free_running $iterm]} {
    lappend register_pins $iterm
  }
}
if {[llength $register_pins] == 0} {
  error "no free-running register of clk found for the macro clock pins"
}

set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
set macro_clock_master BUFx6f_ASAP7_75t_L
set macro_buffers 0
dict for {macro pins} $macro_pins {
  lassign [pin_centre [lindex $pins 0]] macro_x macro_y
  set best_distance inf
  foreach clock_pin $register_pins {
    lassign [pin_centre $clock_pin] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_pin $clock_pin
    }
  }
  set feed [$best_pin getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }

  set buffer [place_buffer clk_macro_$macro_buffers $macro_clock_master $macro_x $macro_y]
  set macro_net [odb::dbNet_create $block clk_macro_net_$macro_buffers]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $pins {
    $iterm connect $macro_net
  }
  puts [format "CLOCK %s on %s through %s, %.1f um from register %s" [$macro getName] [$feed getName] \
    [$buffer getName] [expr {$best_distance / double($dbu)}] [[$best_pin getInst] getName]]
  incr macro_buffers
}

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the mean arrival at the registers, which the tree has just set.
set ::clock_tree_built 1
read_sdc $env(ROOT)/constraints/lzd_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
hold_repair $cts_hold_margin
detailed_placement
check_placement

# SAVE
write_db cts.odb
write_def cts.def

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > hold_paths.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 > hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > electrical.rpt
report_design_area
