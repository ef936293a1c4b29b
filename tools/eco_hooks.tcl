# Procedures around the router tool's own commands for the partition's ECO stage alone, kept
# apart from hooks.tcl so that the earlier stages' inputs stay as they were.

# Routed repair with the tool's added rounds (among them turns for slew and load limits) and a
# slew margin for its design repair, keeping any gain. After the plain rounds of repair_routed,
# the pins over a limit lie on long nets in crowded wiring, where most single rounds cannot
# route their buffers and are taken back.
proc repair_routed_limits {rules setup_margin hold_margin rounds slew_margin} {
  repair_routed_timing -rounds $rounds -more_rounds -setup_margin $setup_margin \
    -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin] -all_gains
}
