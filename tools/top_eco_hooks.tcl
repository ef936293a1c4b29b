# Procedures around the router tool's own commands for the top's ECO stage. The procedure is
# that of eco_hooks.tcl under its own file, so that each level's ECO stage depends only on the
# file that it sources and a change for one level does not rerun the other's layout.

# Routed repair with the tool's added rounds (among them turns for slew and load limits) and a
# slew margin for its design repair, keeping any gain. On the routed top after the plain rounds,
# the paths across the partitions' bands needed more rounds than the plain repair asks.
proc repair_routed_limits {rules setup_margin hold_margin rounds slew_margin} {
  repair_routed_timing -rounds $rounds -more_rounds -setup_margin $setup_margin \
    -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin] -all_gains
}
