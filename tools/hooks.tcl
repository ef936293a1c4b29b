# Layout commands of the router tool that OpenROAD lacks, behind procedures that the flow's
# scripts call.

# Steers nets onto a layer range for estimation, repair and routing.
proc steer_nets {layers nets} {
  set_net_routing -layers $layers $nets
}

# Extracts a routed layout although wires of different nets touch in it, where the plain
# extraction refuses it; the final stage marks the SPEF as that of a faulty layout.
proc extract_with_faults {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# Repairs setup, hold and limits on the routed layout with extracted parasitics, routes the
# nets that changed again, extracts once more and takes back the rounds that lose.
# A caller may ask for rounds that keep any gain (close), as for a narrow miss.
proc repair_routed {rules setup_margin hold_margin rounds {close 0}} {
  set extra {}
  if {$close} {
    lappend extra -all_gains
  }
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] {*}$extra
}

# Builds the clock trees with a bound on all skew, so that the tree builder spends none on
# the data paths; the other options are OpenROAD's.
proc build_clock_trees {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Evens out the routed clock trees against the extracted wires, rerouting the clock nets it
# changes. Rounds are judged by skew: judged by setup slack, they were taken back for a few ps
# that the routed repair after them wins again.
proc even_routed_clock_trees {rules max_skew rounds} {
  repair_clock_tree -max_skew $max_skew -judge_by skew -rounds $rounds \
    -extract_args [list -ext_model_file $rules]
}
