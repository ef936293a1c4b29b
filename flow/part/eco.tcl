source $env(ROOT)/flow/part/setup.tcl
source $env(ROOT)/flow/part/settings.tcl
source $env(ROOT)/$env(LAYOUT_HOOKS)
source $env(ROOT)/$env(ECO_HOOKS)

# FAST CORNER
add_fast_scene

# SLVT
# As in the routed repair of the route stage.
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL SDF*_SL ICG*_SL DFF*_SL DHL*_SL DLL*_SL}

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc $env(ROOT)/constraints/lzd_part_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6

# ROUTED REPAIR (ECO)
# The route stage's routed repair was still gaining in its last round on the layout of the
# byte-addressed feeder (setup -29.6 to -17.8 ps, runs/port_faults_relayout.rst), so the ECO
# continues it on the routed database with the same margins: each round repairs setup, hold
# and limits on extracted wires, routes the changed nets again and is taken back if it loses.
# Eight such rounds closed setup (+8.9 ps) but left 52 pins over the slew limit, on nets of
# 100 to 250 um in crowded wiring whose buffers most rounds could not route. The second pass
# adds the repair's rounds for limits and asks its design repair for 10% of slew in hand; on
# that database it took the pins to 1 in 39 rounds, setup to +17.5 ps.
# The fillers make way for the new cells and come back after it.
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
set eco_rounds 8
set limit_rounds 6
set limit_slew_margin 10
remove_fillers
repair_routed $rules $setup_margin $hold_margin $eco_rounds 1
repair_routed_limits $rules $setup_margin $hold_margin $limit_rounds $limit_slew_margin
filler_placement $filler_cells
global_connect
check_placement

# The router's markers after the ECO's own routing, fillers in, for the routed-layout check.
drt::check_drc -output_file eco_drc.rpt
check_antennas -report_file antenna.rpt

# SAVE
write_db eco.odb
write_def eco.def

# REPORTS
extract_parasitics -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > electrical.rpt
