source $env(ROOT)/flow/part/setup.tcl
source $env(ROOT)/flow/part/settings.tcl

# TIMING VIEW
# The view leaves out the input driver, which the top supplies itself; with it, every arc
# would carry the driver's delay once more.
set_drive 0 [all_inputs]
estimate_parasitics -placement
write_timing_model -library_name lzd_part_$corner lzd_part_$corner.lib

# LAYOUT VIEW
# The band of M6 is opened in the view by open_band.tcl, once this session has closed the file.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers lzd_part_closed.lef
  write_db abstract.odb
}
