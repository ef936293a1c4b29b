# HOLD REPAIR
# The point-to-point links are single wires that no repair may buffer (place.tcl). Where a
# partition drives such a link into a register of the strip beside it, that register's clock
# comes late against the partition's and hold fails there: -99 ps at SS on the token data of
# u_part1 after the clock tree. Hold repair may put delay cells on those links, which are
# short; the long ones, across a partition, stay closed to it.
proc hold_repair {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set freed {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "lzd_part"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > 50 * $dbu} continue
    $net setDoNotTouch 0
    lappend freed $net
  }
  puts "HOLD [llength $freed] short links driven by a partition open to hold repair"
  # The margin is kept at the partitions' pins alone, as a larger hold uncertainty there.
  set file [open $::env(ROOT)/constraints/lzd_top_func.sdc]
  set sdc [read $file]
  close $file
  if {![regexp {set_clock_uncertainty -hold ([\d.]+) \[get_clocks clk\]} $sdc -> base]} {
    error "no hold uncertainty of clk in the constraints"
  }
  set part_clock_pins [get_pins u_part*/clk]
  set_clock_uncertainty -hold [expr {$base + $margin}] $part_clock_pins
  port_hold_margins $::token_hold_margin $::input_hold_margin
  repair_timing -hold -hold_margin 0
  port_hold_margins 0 0
  set_clock_uncertainty -hold $base $part_clock_pins
  foreach net $freed {
    $net setDoNotTouch 1
  }
}

# PORT HOLD
# The port budgets count from the mean clock arrival of the registers. Through the
# partitions' views that mean is the top's registers' alone; in flat timing it takes in the
# partitions' registers too, which the clock reaches later, so the same outputs read 33.5 ps
# less hold flat (-14.04 ps against +19.5 ps at SS on the top of c9cdfbe, runs/flat_timing.rst)
# and the inputs into the top's registers 4.8 ps less (s_axis_tdata at FF on the top of
# 333b041). Repair therefore asks those ports for more hold than the constraints do, as
# minimum delays below theirs, and gives the constraints' values back after it.
proc port_hold_margins {token_margin input_margin} {
  set core [at_mean_arrival clk]
  set token_out [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tid* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
  set core_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tid* s_axis_tlast s_axis_tvalid in_req_ready
    m_axis_tready hist_req_ready hist_rsp_valid hist_rsp_byte* hist_rsp_tag*}]
  set_output_delay {*}$core -min [expr {-$token_margin}] $token_out
  set_input_delay {*}$core -min [expr {-$input_margin}] $core_in
}
