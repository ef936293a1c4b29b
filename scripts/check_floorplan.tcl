read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
set level $env(CHECK_LEVEL)
if {$level eq "lzd_top"} {
  read_lef build/lzd_part/abstract/lzd_part.lef
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]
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

proc microns {box} {
  global dbu
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# TARGETS
# From the plan's floorplan section; the pin groups and the band come from the flow's settings.
source flow/[string map {lzd_ ""} $level]/settings.tcl
if {$level eq "lzd_part"} {
  set aspect_target 1.5
  set utilization_range {0.55 0.72}
  set top_signal_layer M6
  set pin_edges [list west $west_pins east $east_pins north $north_pins]
} else {
  set aspect_target 2.0
  set utilization_range {0.70 0.95}
  set top_signal_layer M7
  set pin_edges [list west $west_pins east $east_pins south [concat $south_west_pins $south_east_pins $clock_pins]]
}

# OUTLINE AND UTILIZATION
set aspect [expr {$width / $height}]
check [expr {abs($aspect - $aspect_target) <= 0.1 * $aspect_target}] \
  [format "outline %.1f x %.1f um, ratio %.2f against %.1f" $width $height $aspect $aspect_target]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$used / ($width * $height)}]
check [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
  [format "utilization %.1f%% within %s" [expr {100 * $utilization}] $utilization_range]

# KEEP-OUTS
# No cell within 2 um of a macro, and macros apart and inside the die.
set crowded 0
foreach macro $macros {
  lassign [microns [$macro getBBox]] x0 y0 x1 y1
  check [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $width + 1e-6 && $y1 <= $height + 1e-6}] "[$macro getName] inside the die"
  foreach cell $cells {
    lassign [microns [$cell getBBox]] a0 b0 a1 b1
    if {$a1 > $x0 - 2.0 && $a0 < $x1 + 2.0 && $b1 > $y0 - 2.0 && $b0 < $y1 + 2.0} {
      incr crowded
    }
  }
}
check [expr {$crowded == 0}] "$crowded cells within 2 um of a macro"

# MACRO ORIENTATION
# A macro's pins lie on its west edge in R0 and MX, on its east edge in MY and R180; the edge
# must face a channel, never another macro.
proc pin_edge_x {inst} {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  expr {[$inst getOrient] in {R0 MX} ? $x0 : $x1}
}
# The south row stands lowest; the die can be taller than the two rows, so the row is told
# by the partitions' own heights, not by the die's middle.
set part_y0 {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "lzd_part"} {
    lappend part_y0 [lindex [microns [$macro getBBox]] 1]
  }
}
set south_y0 [expr {[llength $part_y0] ? [tcl::mathfunc::min {*}$part_y0] : 0}]
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {$master eq "lzd_part"} {
    lassign [microns [$macro getBBox]] x0 y0 x1 y1
    set expected [expr {$y0 < $south_y0 + 1.0 ? "R0" : "MX"}]
    check [expr {[$macro getOrient] eq $expected}] "[$macro getName] is [$macro getOrient], north edge to the middle channel"
    continue
  }
  set edge [pin_edge_x $macro]
  lassign [microns [$macro getBBox]] x0 y0 x1 y1
  set blocked ""
  foreach other $macros {
    if {$other eq $macro} continue
    lassign [microns [$other getBBox]] a0 b0 a1 b1
    if {$b1 > $y0 && $b0 < $y1 && (abs($a0 - $edge) < 1.0 || abs($a1 - $edge) < 1.0)} {
      set blocked [$other getName]
    }
  }
  check [expr {$blocked eq "" && $edge > 0.5 && $edge < $width - 0.5}] "$master [$macro getName] [$macro getOrient] has its pins to a channel"
}

# PIN EDGES
set misplaced {}
foreach {edge patterns} $pin_edges {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} continue
    foreach pin [$bterm getBPins] {
      lassign [microns [$pin getBBox]] x0 y0 x1 y1
      set on_edge [dict get [dict create west [expr {$x0 < 0.1}] east [expr {$x1 > $width - 0.1}] \
        north [expr {$y1 > $height - 0.1}] south [expr {$y0 < 0.1}]] $edge]
      if {!$on_edge} {
        lappend misplaced "$name ($edge)"
      }
    }
  }
}
check [expr {[llength $misplaced] == 0}] "pins on their edges; off: [lrange $misplaced 0 9]"

# ROUTING LAYERS AND THE M6 BAND
set flow_text [read [open flow/[string map {lzd_ ""} $level]/place.tcl]]
check [regexp "set_routing_layers -signal M2-$top_signal_layer" $flow_text] "placement routes signals up to $top_signal_layer"
if {$level eq "lzd_part"} {
  set band_found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $band_layer} continue
    lassign [microns $box] x0 y0 x1 y1
    if {$x0 <= 0.1 && $x1 >= $width - 0.1 && abs(($y1 - $y0) - $band_share * $height) < 1.0 \
        && abs(($y0 + $y1) / 2 - $height / 2) < 1.0} {
      set band_found 1
    }
  }
  check $band_found "middle third of the height closed to the partition's signals on $band_layer"
}

# SCAN CHAINS
# Every scan flop lies on one chain from scan_in[k] to scan_out[k], each chain on one clock,
# and no chain ends on a synchronizer's first stage.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The next scan input behind a net, through buffers that repair put on the chain.
proc next_scan_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[repeater [$inst getMaster]]} {
      lappend found {*}[next_scan_inputs [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Buffers and inverters, of any family, that repair may put on a chain.
proc repeater {master} {
  regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [repeater [$inst getMaster]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name] && ![string match DFFASRHQN* $name]} {
    lappend plain_flops [$inst getName]
  }
}
check [expr {[llength $plain_flops] == 0}] "every flop without asynchronous reset is a scan flop; plain: [lrange $plain_flops 0 4]"

set chained 0
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set flops [next_scan_inputs $net]
  if {[llength $flops] == 0} continue
  incr chain_count
  set clocks {}
  set last ""
  set length 0
  while {[llength $flops] == 1} {
    set flop [lindex $flops 0]
    dict set clocks [clock_root [$flop findITerm CLK]] 1
    set last $flop
    incr length
    set flops [next_scan_inputs [[$flop findITerm QN] getNet]]
  }
  set chained [expr {$chained + $length}]
  set end_ok [expr {$last ne "" && ![string match *.stage1* [$last getName]]}]
  set reaches_out [reaches_port [[$last findITerm QN] getNet] "scan_out\[$index\]"]
  check [expr {[llength $flops] == 0 && [dict size $clocks] == 1 && $end_ok && $reaches_out}] \
    "chain $index: $length flops on [dict keys $clocks], ends at [$last getName]"
}
if {$level eq "lzd_part"} {
  check [expr {$chain_count == 8}] "$chain_count chains stitched, 8 wanted"
} else {
  check [expr {$chain_count == 4}] "$chain_count own chains stitched, 4 wanted"
}
check [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

# CLOCK GATES
set gates 0
set free_gates {}
foreach inst $cells {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  if {[clock_root [$inst findITerm SE]] ne "scan_en"} {
    lappend free_gates [$inst getName]
  }
}
check [expr {[llength $free_gates] == 0}] "$gates clock gates, each with scan_en on its test enable; others: [lrange $free_gates 0 4]"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
