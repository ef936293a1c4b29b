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
set ::clock_tree_built 1
read_sdc $env(ROOT)/constraints/lzd_top_func.sdc
set_propagated_clock [all_clocks]
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef before.spef
read_spef before.spef

# THRESHOLD SWAP ON THE LAST PATHS
# On the routed top of 3299b91 the sign-off read the long links 15 to 20 ps worse than the
# flow's extraction: rst_n to the east reset synchronizer -5.7 ps against +10.8 ps, and
# u_part1's feed request into its slice -0.9 ps. Every logic cell on a setup or recovery path
# that this stage reads within the margin below moves to its SLVT twin, which has the same
# footprint and pins, so no wire changes. Flops, latches, clock gates, cells that the repair
# marked as fixed and cells on a hold path within the guard below keep theirs, since a first
# swap of every cell took hold at the top from +3.1 to -3.5 ps.
set swap_margin 25
set swap_paths 400
set swap_hold_guard 20
report_worst_slack -max
set db [ord::get_db]
set block [ord::get_db_block]
set swapped [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $swap_margin -group_path_count $swap_paths \
                -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $swapped $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack ne "" && $hold_slack < $swap_hold_guard} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
      continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    dict set swapped $name $master
  }
}
puts "THRESHOLD SWAP [dict size $swapped] cells to SLVT on paths within $swap_margin ps"

# SAVE
write_db swap.odb

# REPORTS
extract_parasitics -ext_model_file $rules
write_spef after.spef
read_spef after.spef
report_worst_slack -max
report_worst_slack -min
report_tns
