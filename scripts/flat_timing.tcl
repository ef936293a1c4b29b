# INPUTS
foreach name {TOP_NETLIST TOP_SPEF TOP_SLACK PART_NETLIST PART_SPEF} {
  if {![info exists env($name)] || ![file readable $env($name)]} {
    error "flat timing: no readable file for $name"
  }
}

# LIBRARIES
define_corners ss ff
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $env(LAYOUT_LIBS_SS) $env(MACRO_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $env(LAYOUT_LIBS_FF) $env(MACRO_LIBS)] {
  read_liberty -corner ff $lib
}

# DESIGN
# The partition's netlist gives the body of every partition instance of the top.
read_verilog $env(PART_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design -hier lzd_top
set ::clock_tree_built 1
read_sdc $env(ROOT)/constraints/lzd_top_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Each partition instance takes the partition's SPEF under its own path.
set file [open $env(TOP_NETLIST)]
set partitions [lmap {- name} [regexp -all -inline {\mlzd_part\s+(\S+)\s*\(} [read $file]] { set name }]
close $file
if {[llength $partitions] == 0} {
  error "flat timing: no partition instance in $env(TOP_NETLIST)"
}
foreach corner {ss ff} {
  read_spef -corner $corner $env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -corner $corner -path $partition $env(PART_SPEF)
  }
}

# Every driver must carry parasitics; a SPEF that names nothing of the netlist leaves them
# bare, and the slack would then look better than it is. An output that drives no pin or
# port, such as an adder's unused carry, has no wire and no parasitics, and is counted apart.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: no annotation count in: $annotation"
}
set bare_loaded 0
set bare_open 0
if {$bare > 0} {
  with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
  set listed 0
  # The listing names the unannotated drivers first, then those annotated in part.
  set section ""
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $name -> part_word]} {
      set section [expr {$part_word eq "" ? "bare" : "partial"}]
      continue
    }
    if {$name eq "" || $section ne "bare"} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "flat timing: unannotated driver $name is neither pin nor port"
    }
    incr listed
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne ""} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
          incr loads
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      incr bare_open
    } else {
      incr bare_loaded
    }
  }
  if {$listed != $bare} {
    error "flat timing: $bare unannotated drivers counted but $listed listed"
  }
}
if {$bare_loaded > 0 || $partial > 0} {
  report_parasitic_annotation -report_unannotated > unannotated.rpt
  error "flat timing: $bare_loaded drivers with loads have no parasitics and $partial have them in part, see unannotated.rpt"
}
puts "FLAT $bare_open drivers without loads carry no parasitics"
puts "FLAT [llength $partitions] partitions annotated: [join $partitions {, }]"

# SLACK
# The top's own slack, timed through the partition's views, stands beside the flat one.
set top_slack {}
set file [open $env(TOP_SLACK)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 3} {
    dict set top_slack [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }
}
close $file

# A level whose extraction let connection faults through is timed on the parasitics of a
# layout with shorts; the table says so.
foreach name {TOP_FAULTS PART_FAULTS} {
  if {[info exists env($name)] && [file exists $env($name)]} {
    puts "FLAT parasitics with connection faults: $env($name)"
  }
}
puts [format "%-6s %-6s %10s %10s" check corner flat top]
foreach corner {ss ff} {
  foreach {check delay} {setup max hold min} {
    set flat [worst_slack -$delay -corner $corner]
    set own [expr {[dict exists $top_slack $check $corner] ? [dict get $top_slack $check $corner] : "-"}]
    puts [format "%-6s %-6s %10.2f %10s" $check $corner $flat $own]
    report_checks -path_delay $delay -corner $corner -group_path_count 10 -format full_clock_expanded > ${check}_$corner.rpt
  }
}

# The same worst slack split by where the path starts and ends. Port budgets refer to the
# register nearest the mean clock arrival of every register that the session sees, and the
# flattened partitions' registers move that reference away from the top's own; paths between
# registers do not depend on it.
proc flat_worst {delay corner args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.2f [expr {[[lindex $paths 0] slack] * 1e12}]]
}
puts [format "%-6s %-6s %10s %10s %10s" check corner registers inputs outputs]
foreach corner {ss ff} {
  foreach {check delay} {setup max hold min} {
    puts [format "%-6s %-6s %10s %10s %10s" $check $corner \
            [flat_worst $delay $corner -from [all_registers] -to [all_registers]] \
            [flat_worst $delay $corner -from [all_inputs]] \
            [flat_worst $delay $corner -to [all_outputs]]]
  }
}
