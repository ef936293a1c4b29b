source $env(ROOT)/flow/part/setup.tcl
source $env(ROOT)/flow/part/settings.tcl
source $env(ROOT)/$env(LAYOUT_HOOKS)

set block [ord::get_db_block]

# FAST CORNER
add_fast_scene

# SLVT
# Repair after the placement may use SLVT as the placement's repair does. Barred here, the
# routed repair stopped at -32 ps on lane paths; with it, the same routed layout of bca79c5
# reached +32.8 ps in four rounds, with SLVT at 3% of the cells before.
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL SDF*_SL ICG*_SL DFF*_SL DHL*_SL DLL*_SL}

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

# CLOCK GATES
# Each gate stands at the centre of the flops behind it, so that its subtree starts among its
# leaves. Placed where its enable logic pulled it, a gate ran the subtree's trunk up to 45 um
# across a set block in the M6 band, where the routed clock came out 55 ps late.
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} continue
  set master [$inst getMaster]
  $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
    [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
puts "TREE $moved clock gates at the centre of their flops"

# SRAM CLOCK PINS
# Each macro's clock pin takes a buffer of its own just outside the macro's pin edge before
# the tree is built, and the tree balances the buffer's input with the delay behind it. On the
# clock net itself the macros formed a tree of their own that clocked them far ahead of the
# flops, and hung on a leaf after the tree they came 90 ps early or 100 ps late. The buffers
# are kept out of timing repair, which otherwise shrinks them and clocks the macros late.
set macro_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach lib_pin [get_lib_pins -quiet */[$master getName]/*] {
    if {![get_property $lib_pin is_clock]} continue
    set iterm [$inst findITerm [get_name $lib_pin]]
    if {[$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set bounds [$inst getBBox]
    if {$pin_x - [$bounds xMin] < [$bounds xMax] - $pin_x} {
      set x [expr {[$bounds xMin] / double($dbu) - 3.0}]
    } else {
      set x [expr {[$bounds xMax] / double($dbu) + 1.0}]
    }
    set y [expr {$pin_y / double($dbu)}]
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name macro_clock -net_name macro_clock]
    set_dont_touch $buffer
    incr macro_buffers
  }
}
detailed_placement
puts "TREE $macro_buffers macro clock pins behind buffers of their own"

# TREE
# The slew limit on the clock path sets how strong the leaves are; the sign-off allows
# 60 ps at the clock pins at TT, and SS is slower still. The skew bound keeps the builder
# from spending skew on the data paths, since the port budgets count from the mean arrival.
set_max_transition $tree_sink_slew -clock_path [all_clocks]
build_clock_trees $tree_max_skew -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter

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
