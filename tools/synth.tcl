# gatesyn tools/synth.tcl LEVEL SDC OUT_DIR
# Libraries, sources and dont-use list come from the environment that tools.mk exports.
lassign $argv level sdc out_dir
file mkdir $out_dir

# LIBRARIES
# The kit's cells come first, since the first library sets the time unit (ps).
foreach lib [concat $env(SYNTH_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# CLOCK GATING
# Register enables become clock gates of the smallest ICG, with at most 64 flops behind each:
# small groups cost clock skew and hold buffers. Its test enable comes out tied low; the scan
# swap moves it to scan_en. The partition gates enables of 16 bits or more, and its output
# queues keep their enable multiplexers, so that the port registers hang on the free tree
# and meet the top's registers at the mean clock arrival.
unset_dont_use ICGx1_ASAP7_75t_R
if {$level eq "lzd_part"} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16 -max_bits 64 \
    -except {spill_*_q feed_req_*_q tok_*_q hist_req_*_q}
} else {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -max_bits 64
}

# SOURCES
# The top takes the partition as a black box: it is hardened on its own.
set box_options {}
if {$level eq "lzd_top"} {
  set box_options [list -blackbox lzd_part]
}
# Modules other than the level's own come from rtl/ as a library folder, so that a file
# which the level does not use is never read.
read_rtl -top $level -library_dir rtl {*}$box_options rtl/lzd_pkg.sv rtl/$level.sv

# REGISTERS
# Every register of the source stays under its own name and polarity, so that the
# sign-off's register check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set_thread_count $env(THREADS)
read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
