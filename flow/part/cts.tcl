source $env(ROOT)/flow/part/setup.tcl
source $env(ROOT)/flow/part/settings.tcl

set block [ord::get_db_block]

# FAST CORNER
add_fast_scene

# PORT BUFFERS
# A port may meet only buffers, inverters and the clock, data and scan pins of registers,
# so a port whose net reaches other logic, or a register's reset, gets a buffer of its own.
# Timing repair would take the buffers out again, so they are kept from it.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV)} [$master getName]]} continue
    if {[$master findMTerm CLK] ne "NULL" && [[$iterm getMTerm] getName] in {CLK D SI}} continue
    set buffer [insert_buffer -buffer_cell $port_buffer -net [sta::find_net [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    puts "PORT [$bterm getName] buffered, it met [$master getName]"
    break
  }
}

# SRAM CLOCK PINS
# The macros' clock pins leave the clock net before the tree is built and join a leaf of
# the register tree afterwards. Left on the net, they form a tree of their own that clocks
# them far ahead of the flops that read and write them.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach lib_pin [get_lib_pins -quiet */[$master getName]/*] {
    if {![get_property $lib_pin is_clock]} continue
    set iterm [$inst findITerm [get_name $lib_pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "TREE [llength $macro_clocks] macro clock pins taken off their nets"

# TREE
# The slew limit on the clock path sets how strong the leaves are; the sign-off allows
# 60 ps at the clock pins at TT, and SS is slower still.
set_max_transition $tree_sink_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter

# MACROS ON THE REGISTER TREE
# A leaf is a net that a tree buffer drives and that feeds no further tree buffer. Each
# macro takes the nearest leaf that descends from its own clock net, and a buffer of its
# own beside its pin, fed from that leaf. A macro's clock pin loads 25 fF, as much as a
# whole cluster of flops, so it would slow the leaf if it joined it directly. Fed from the
# leaf's parent instead, the macros were clocked 60 to 90 ps ahead of the registers' mean
# once the clock gates came in. The buffer is kept out of timing repair, which otherwise
# shrinks it and clocks the macro late.
proc tree_driver {net masters} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $masters} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc buffer_input {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

set tree_masters [concat $tree_buffers $tree_root_buffer]
set leaves {}
foreach net [$block getNets] {
  set driver [tree_driver $net $tree_masters]
  if {$driver eq "NULL"} continue
  set feeds_tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $tree_masters} {
      set feeds_tree 1
    }
  }
  if {$feeds_tree} continue

  set root $net
  set buffer $driver
  while {$buffer ne "NULL"} {
    set root [[buffer_input $buffer] getNet]
    set buffer [tree_driver $root $tree_masters]
  }
  lassign [$driver getLocation] x y
  dict lappend leaves [$root getName] [list $driver $x $y]
}

set dbu [$block getDbUnitsPerMicron]
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance inf
  if {[dict exists $leaves $root_name]} {
    foreach leaf [dict get $leaves $root_name] {
      lassign $leaf buffer x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    $iterm connect [$block findNet $root_name]
    puts "TREE [$inst getName] back on $root_name, which has no tree"
    continue
  }

  # The new buffer stands just outside the macro's pin edge.
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_net [$leaf_iterm getNet]
    }
  }
  $iterm connect $leaf_net
  set bounds [$inst getBBox]
  if {$pin_x - [$bounds xMin] < [$bounds xMax] - $pin_x} {
    set x [expr {[$bounds xMin] / double($dbu) - 3.0}]
  } else {
    set x [expr {[$bounds xMax] / double($dbu) + 1.0}]
  }
  set y [expr {$pin_y / double($dbu)}]
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  set buffer [insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins $pin -location [list $x $y] \
    -buffer_name macro_clock -net_name macro_clock]
  set_dont_touch $buffer
  puts [format "TREE %s under %s, %.1f um away" [$inst getName] [$leaf_net getName] \
    [expr {$best_distance / double($dbu)}]]
}

# PROPAGATED CLOCKS
# The constraints are read again with the tree in place, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $env(ROOT)/constraints/lzd_part_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# SCAN ENABLE TREE
# The scan enable reaches every scan flop and clock gate. It is buffered as a tree here,
# ahead of timing repair, so that the shift paths' hold is repaired on its final delays.
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# SAVE
write_db cts.odb
write_def cts.def
write_verilog cts.v

# REPORTS
estimate_parasitics -placement
report_cts -out_file cts.rpt
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > hold_paths.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > electrical.rpt
global_route -allow_congestion -congestion_report_file congestion.rpt
