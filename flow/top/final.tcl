# LIBRARIES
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
read_db $env(IN_FILE)

# CHECKS
check_placement
global_connect

# SAVE
# The database, DEF and netlist are written ahead of the extraction, which drops the
# router's patches from the database.
write_db final.odb
write_def final.def
write_verilog final.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners. Extraction
# refuses a layout where wires of different nets touch. It then runs again with those faults
# let through, and extraction.faults keeps the refusal: the SPEF is that of a layout that
# the sign-off's drc and lvs fail, and every timing figure read from it says so.
file delete -force extraction.faults extraction.failed final.spef
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
  set marker [open extraction.faults w]
  puts $marker "extraction refused the layout ($message); final.log counts its faults"
  close $marker
  puts "FINAL extraction refused the layout, extracted again with its faults: $message"
  extract_with_faults $rules
}
write_spef final.spef
read_spef final.spef

# TIMING
set ::clock_tree_built 1
read_sdc $env(ROOT)/constraints/lzd_top_func.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > hold_paths.rpt
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > electrical.rpt
report_design_area

# The top's own worst slacks, timed through the partitions' views, for the flat timing to
# print beside its own.
set slack_file [open slack.rpt w]
foreach corner {ss ff} {
  foreach {check delay} {setup max hold min} {
    puts $slack_file [format "%s %s %.2f" $check $corner [worst_slack -$delay -corner $corner]]
  }
}
close $slack_file
