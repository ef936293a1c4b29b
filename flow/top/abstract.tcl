# LIBRARIES
# Each view is written in a session of its own corner, which reads the partition's view of
# that corner, as the partition's own views are written.
set corner SS
if {[info exists env(CORNER)]} {
  set corner $env(CORNER)
}
set part_views $env(ROOT)/build/lzd_part/abstract
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $part_views/lzd_part.lef] {
  read_lef $lef
}
foreach lib [concat $env(LAYOUT_LIBS_$corner) $env(MACRO_LIBS) $part_views/lzd_part_$corner.lib] {
  read_liberty $lib
}
read_db $env(IN_FILE)

# CONSTRAINTS
# The view is timed from a copy of the constraints without set_driving_cell, because a driver
# left in is counted into every arc of the model, the clock's included.
set file [open $env(ROOT)/constraints/lzd_top_func.sdc]
set lines [split [read $file] \n]
close $file
set file [open lzd_top_view.sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $file
set ::clock_tree_built 1
read_sdc lzd_top_view.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef [file join [file dirname $env(IN_FILE)] final.spef]

# TIMING VIEW
write_timing_model -library_name lzd_top_$corner lzd_top_$corner.lib

# LAYOUT VIEW
# The top's grid has no pins of its own beyond the strap ends at the die edge, so the M9 straps,
# where the bumps feed the block, are made supply pins here. The database is not written
# again. The obstructions are cut back to the outline by view_outline.tcl, once this
# session has closed the file.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set bump_layer [[[ord::get_db] getTech] findLayer M9]
  foreach name {VDD VSS} {
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $bump_layer} {
          odb::dbBox_create $bpin $bump_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    if {[llength [$bpin getBoxes]] == 0} {
      error "no M9 strap of $name in $env(IN_FILE)"
    }
    $bpin setPlacementStatus FIRM
    puts "VIEW $name: [llength [$bpin getBoxes]] M9 straps as supply pins"
  }
  write_abstract_lef -bloat_occupied_layers lzd_top_bloated.lef
}
