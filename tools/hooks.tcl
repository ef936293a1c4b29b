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
