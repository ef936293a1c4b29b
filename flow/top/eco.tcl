# LIBRARIES
# Both corners, as in the clock tree and routing stages.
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
source $env(ROOT)/$env(LAYOUT_HOOKS)
source $env(ROOT)/$env(TOP_ECO_HOOKS)
read_db $env(IN_FILE)
set ::clock_tree_built 1
read_sdc $env(ROOT)/constraints/lzd_top_func.sdc
# As in the earlier stages, the scan enable stays free for hold repair of the shift paths.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set_dont_use {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL DFF*_SL DHL*_SL DLL*_SL}
source $env(ROOT)/flow/top/settings.tcl
source $env(ROOT)/flow/top/hold.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ROUTED REPAIR
# Timing is repaired once more on extracted wires, which alone show the hold misses of the
# DMA queue's shift paths (up to 49 ps at FF on the routed top of 30757f4); the changed nets
# are routed again, and rounds that lose are taken back. The fillers make way for the
# repair's cells and come back after it. The hold margin is kept at the partitions' clock
# pins alone, as in the clock tree stage (hold.tcl).
remove_fillers
set file [open $env(ROOT)/constraints/lzd_top_func.sdc]
set sdc [read $file]
close $file
if {![regexp {set_clock_uncertainty -hold ([\d.]+) \[get_clocks clk\]} $sdc -> base]} {
  error "no hold uncertainty of clk in the constraints"
}
set part_clock_pins [get_pins u_part*/clk]
set_clock_uncertainty -hold [expr {$base + $cts_hold_margin}] $part_clock_pins
port_hold_margins $token_hold_margin $input_hold_margin
repair_routed $env(PLATFORM_DIR)/rcx_patterns.rules $eco_setup_margin $eco_hold_margin $eco_rounds
# On the routed top of the byte-addressed feeder the plain rounds stopped at -70.8 ps, on links
# from a partition to its restore slice and from the input distributor to a partition's feed
# request ready. A second pass with the repair's added rounds, tried on that database, reached
# +4.8 ps in 14 rounds (runs/port_faults_relayout.rst). Its values stay here, since the
# settings file is an input of the earlier stages.
set limit_rounds 6
set limit_slew_margin 10
repair_routed_limits $env(PLATFORM_DIR)/rcx_patterns.rules $eco_setup_margin $eco_hold_margin \
  $limit_rounds $limit_slew_margin
port_hold_margins 0 0
set_clock_uncertainty -hold $base $part_clock_pins

# FILLERS
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                  DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
global_connect
check_placement

# The router's markers after the repair's own routing, with the fillers in, for the
# routed-layout check.
drt::check_drc -output_file eco_drc.rpt

# SAVE
write_db eco.odb
write_def eco.def

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
