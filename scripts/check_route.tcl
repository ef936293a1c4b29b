set level $env(CHECK_LEVEL)
set failures 0

proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FAIL  missing $path"
    puts "ROUTE CHECK FAILED: missing input"
    exit 1
  }
}

# PENDING ROWS
# A miss passes only where signoff/pending lists it under the level's sign-off item or
# under this check's own key.
set pending {}
need_file $env(CHECK_PENDING)
set file [open $env(CHECK_PENDING)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(\S+)} $line -> key] && ![string match #* $key]} {
    lappend pending $key
  }
}
close $file

proc listed {keys} {
  global pending
  foreach key $keys {
    foreach row $pending {
      if {[string match $row $key] || [string match $key* $row]} {
        return 1
      }
    }
  }
  return 0
}

# LIBRARIES
foreach path [list $env(CHECK_DEF) $env(CHECK_SPEF) $env(CHECK_DRC)] {
  need_file $path
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
set part_views build/lzd_part/abstract
if {$level eq "lzd_top"} {
  need_file $part_views/lzd_part.lef
  read_lef $part_views/lzd_part.lef
}
define_corners slow fast
foreach lib [concat $env(LAYOUT_LIBS_SS) $env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $env(LAYOUT_LIBS_FF) $env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
if {$level eq "lzd_top"} {
  need_file $part_views/lzd_part_SS.lib
  need_file $part_views/lzd_part_FF.lib
  read_liberty -corner slow $part_views/lzd_part_SS.lib
  read_liberty -corner fast $part_views/lzd_part_FF.lib
}
read_def $env(CHECK_DEF)
set block [ord::get_db_block]

# CONSTRAINTS
# Every object query of the constraints is repeated pattern by pattern, so that one
# pattern that matches nothing is caught even where others in its list match.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set flags [lrange $args 0 end-1]
    set patterns [lindex $args end]
    if {[llength $args] > 0 && ![string match -* $patterns] && "-of_objects" ni $flags && "-quiet" ni $flags} {
      foreach pattern $patterns {
        if {[llength [sdc_@COMMAND@ -quiet {*}$flags $pattern]] == 0} {
          lappend ::empty_queries "@COMMAND@ $pattern"
        }
      }
    }
    sdc_@COMMAND@ {*}$args
  }]
}
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename sdc_$command $command
}
check [expr {[llength $empty_queries] == 0}] "every object in the constraints exists; missing: [lrange $empty_queries 0 9]"
set_propagated_clock [all_clocks]

# UNCONSTRAINED ENDPOINTS
# An input pin of a hardened block whose timing view has no check there (the partitions'
# reset inputs, which feed their own reset synchronizers) is constrained in the block's own
# run and in flat timing, not through its view; such pins are counted apart. Any other
# unconstrained endpoint, or a line of the listing that names no pin, fails.
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set block_inputs {}
if {[regexp -nocase {unconstrained} $setup_text]} {
  foreach line [lrange [split $setup_text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin direction] eq "input"
        && [[[sta::sta_to_db_pin $pin] getInst] getMaster] ne ""
        && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend block_inputs $name
    } else {
      lappend unconstrained $name
    }
  }
  if {[llength $unconstrained] + [llength $block_inputs] == 0} {
    lappend unconstrained "(unparsed: [string trim [lindex [split $setup_text "\n"] 0]])"
  }
}
check [expr {[llength $unconstrained] == 0}] "no unconstrained endpoint; [llength $unconstrained]: [lrange $unconstrained 0 4]"
if {[llength $block_inputs] > 0} {
  puts "note  [llength $block_inputs] block inputs without a check in their views, left to the blocks' own runs: [lrange $block_inputs 0 7]"
}

# MACROS
set cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core [$block getCoreArea]
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
  set orient [expr {[$macro getOrient] in {R0 MX MY R180}}]
  if {!($inside && $fixed && $orient)} {
    lappend illegal [$macro getName]
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
check [expr {[llength $illegal] == 0}] "[llength $macros] macros fixed inside the core, legal orientation, no overlap; others: [lrange $illegal 0 4]"
set placement_error [catch {check_placement -verbose} placement_text]
check [expr {!$placement_error}] "standard cells legally placed [expr {$placement_error ? $placement_text : ""}]"

# SUPPLIES
set floating {}
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {[llength $floating] == 0}] "every supply pin on a supply net; [llength $floating] floating: [lrange $floating 0 4]"

# ROUTING
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
check [expr {[llength $unrouted] == 0}] "$routed signal nets routed; [llength $unrouted] unrouted: [lrange $unrouted 0 4]"

# ROUTER DRC
set file [open $env(CHECK_DRC)]
set drc_text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type:} $drc_text]
set drc_ok [expr {$violations == 0 || [listed [list ${level}:routing ${level}:drc route_drc_$level]]}]
check $drc_ok "$violations router DRC violations[expr {$violations > 0 ? " (listed in pending: [listed [list ${level}:routing ${level}:drc route_drc_$level]])" : ""}]"

# SLACK
# Routed parasitics from the flow's extraction, setup at the slow corner and hold at both.
read_spef -corner slow $env(CHECK_SPEF)
read_spef -corner fast $env(CHECK_SPEF)
# The kit's libraries and the constraints count time in ps.
set setup_ps [sta::worst_slack -max -corner slow]
set hold_slow [sta::worst_slack -min -corner slow]
set hold_fast [sta::worst_slack -min -corner fast]
set hold_ps [expr {min($hold_slow, $hold_fast)}]
puts [format "SLACK %s setup %.1f ps (SS), hold %.1f ps (SS) %.1f ps (FF)" $level $setup_ps $hold_slow $hold_fast]
check [expr {$setup_ps >= 0 || [listed [list ${level}:slack ${level}:slack:* route_slack_$level]]}] [format "setup slack %.1f ps, or listed" $setup_ps]
check [expr {$hold_ps >= 0 || [listed [list ${level}:slack ${level}:slack:* route_slack_$level]]}] [format "hold slack %.1f ps, or listed" $hold_ps]

if {$failures > 0} {
  puts "ROUTE CHECK FAILED: $failures"
  exit 1
}
puts "ROUTE CHECK PASSED"
