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

# PORT BUFFERS
# A port may meet only buffers, inverters, a partition and the clock, data and scan pins of
# registers, so a port whose net reaches other logic gets a buffer of its own (hist_rsp_valid
# and m_axis_tready met gates on the top of 333b041). Timing repair would take the buffers out
# again, so they are kept from it.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV)} [$master getName]]} continue
    if {[$master findMTerm CLK] ne "NULL" && [[$iterm getMTerm] getName] in {CLK D SI}} continue
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $port_buffer -net [sta::find_net [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    if {$kept} {
      $net setDoNotTouch 1
    }
    puts "PORT [$bterm getName] buffered, it met [$master getName]"
    break
  }
}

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

# PARTITION CLOCK PINS
# The partitions' clock pins leave the clock net until the registers' tree stands. Seen by the
# tree builder, a partition's insertion delay made it delay every register of the top to about
# 870 ps to match, through 18 levels of buffers.
set part_pins {}
foreach part {u_part0 u_part1 u_part2 u_part3} {
  set iterm [[$block findInst $part] findITerm clk]
  lappend part_pins $iterm
  $iterm disconnect
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The nets this stage makes end in _net, apart from their buffers' names: a Verilog module has
# one name space for both, and the sign-off's netlist reader refused clk_macro_0 when a buffer
# and its net shared it.
proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set height [[$inst getMaster] getHeight]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Puts a buffer in front of one input pin.
proc delay_pin {iterm name master} {
  set block [ord::get_db_block]
  lassign [pin_centre $iterm] x y
  set buffer [place_buffer $name $master $x $y]
  set net [$iterm getNet]
  set load_net [odb::dbNet_create $block ${name}_net]
  $load_net setSigType CLOCK
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $load_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  $net setDoNotTouch $held
  $load_net setDoNotTouch $held
  return $buffer
}

# TRUNK
# The clock pin stands below the vertical channel between the partition columns. A chain of
# buffers runs north up that channel to the middle channel, which every partition's clock
# pin faces, and from there west and east along it: past each partition column's two pins to
# the gap beside the store on the west and to the east strip. Branch buffers take off from
# it for each column's pins and for each strip's registers and clock gates; the tree builder
# then builds the strips' trees below their branches.
set trunk_master BUFx12f_ASAP7_75t_L
set trunk_cells {}
lassign [pin_centre [lindex $part_pins 0]] west_x south_y
set east_x [lindex [pin_centre [lindex $part_pins 1]] 0]
set north_y [lindex [pin_centre [lindex $part_pins 2]] 1]
set channel_y [expr {($south_y + $north_y) / 2}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set part_west [[[$block findInst u_part0] getBBox] xMin]
set part_east [[[$block findInst u_part1] getBBox] xMax]
set west_strip_x [expr {$part_west - round($strip_tap_inset * $dbu)}]
set east_strip_x [expr {([[$block getDieArea] xMax] + $part_east) / 2}]
set step [expr {round($trunk_step * $dbu)}]
set trunk_index 0

# Buffers from a net along a straight line, at most one step apart, ending with one at the
# end point; returns the last buffer's output net.
proc trunk_chain {net x0 y0 x1 y1 step master} {
  upvar trunk_cells trunk_cells trunk_index index
  set block [ord::get_db_block]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / double($step))))}]
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {round($x0 + ($x1 - $x0) * $i / double($count))}]
    set y [expr {round($y0 + ($y1 - $y0) * $i / double($count))}]
    set buffer [place_buffer clk_trunk_$index $master $x $y]
    set next [odb::dbNet_create $block clk_trunk_${index}_net]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    lappend trunk_cells $buffer
    set net $next
    incr index
  }
  return $net
}

set hub [trunk_chain $core_clock $port_x $port_y $port_x $channel_y $step $trunk_master]
set taps {}
dict set taps west_column [trunk_chain $hub $port_x $channel_y $west_x $channel_y $step $trunk_master]
dict set taps east_column [trunk_chain $hub $port_x $channel_y $east_x $channel_y $step $trunk_master]
set tap_place [dict create west_column [list $west_x $channel_y] east_column [list $east_x $channel_y]]

set sinks {}
dict set sinks west_column [list [lindex $part_pins 0] [lindex $part_pins 2]]
dict set sinks east_column [list [lindex $part_pins 1] [lindex $part_pins 3]]
set tap_of {west_column west_column east_column east_column}
set branches {}
set offset 0
dict for {branch pins} $sinks {
  set source [dict get $taps [dict get $tap_of $branch]]
  lassign [dict get $tap_place [dict get $tap_of $branch]] x y
  set buffer [place_buffer clk_$branch $trunk_master $x [expr {$y + 270 * ($offset % 3 - 1)}]]
  incr offset
  set branch_net [odb::dbNet_create $block clk_${branch}_net]
  $branch_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $branch_net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $branch_net
  }
  dict set branches $branch $branch_net
  lappend trunk_cells $buffer
  puts "CLOCK branch $branch: [llength $pins] clock pins"
}
detailed_placement
set_dont_touch [lmap cell $trunk_cells {get_cells [$cell getName]}]
foreach cell $trunk_cells {
  set net [[$cell findITerm Y] getNet]
  set_dont_touch [get_nets [$net getName]]
}
puts "CLOCK trunk of [llength $trunk_cells] buffers"

# CLOCK TREE
# The tree builder builds the top's own tree from the clock pin, the trunk to the partitions
# aside. It keeps to the LVT buffers of the trunk, which at SS are about a third faster than
# the RVT ones it would otherwise take: the tree spans the die from the pin to both strips.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf $trunk_master -buf_list $tree_buffers -max_skew 30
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

# BALANCE
# The partitions' registers are clocked at the pin's arrival plus the insertion delay that
# the view gives (the mean of its earliest and latest registers, at the smallest slew). Each
# partition column's branch gets buffers at its input until that comes within one buffer of
# the mean arrival at the top's registers, or of the other column.
set file [open $part_views/lzd_part_SS.lib]
set view [read $file]
close $file
set start [string first {pin("clk")} $view]
if {$start < 0} {
  error "the partition's SS view has no clock pin"
}
set view [string range $view $start end]
set insertion {}
foreach type {min max} {
  set pattern "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(\\w+\\) .\\s*values\\(.(\[0-9.\]+)"
  if {![regexp $pattern $view -> value]} {
    error "the partition's SS view has no $type clock tree path"
  }
  lappend insertion $value
}
set part_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]

proc arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}
proc branch_arrivals {part_pins part_insertion} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set a [get_property $pin arrival_max_rise]
    if {$a eq ""} continue
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set sum [expr {$sum + $a}]
    incr count
  }
  set result [dict create registers [expr {$sum / max(1, $count)}]]
  dict set result west_column [expr {[arrival [lindex $part_pins 0]] + $part_insertion}]
  dict set result east_column [expr {[arrival [lindex $part_pins 1]] + $part_insertion}]
  return $result
}

set delay_master BUFx4f_ASAP7_75t_L
set delay_step 20.0
set added 0
for {set round 0} {$round < 40} {incr round} {
  set arrivals [branch_arrivals $part_pins $part_insertion]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early {}
  dict for {tap time} $arrivals {
    if {$time < $latest - $delay_step && $tap ne "registers"} {
      lappend early $tap
    }
  }
  puts "CLOCK round $round: [join [lmap {tap time} $arrivals {format {%s %.1f} $tap $time}] {, }]"
  if {[llength $early] == 0} break
  foreach tap $early {
    set branch [$block findInst clk_$tap]
    lappend trunk_cells [delay_pin [$branch findITerm A] clk_${tap}_delay_$added $delay_master]
    $branch setDoNotTouch 1
    incr added
  }
  detailed_placement
}
puts "CLOCK $added delay buffers at the branches"

set_dont_touch [lmap cell $trunk_cells {get_cells [$cell getName]}]
set_dont_touch [lmap cell $trunk_cells {get_nets [[[$cell findITerm Y] getNet] getName]}]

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
