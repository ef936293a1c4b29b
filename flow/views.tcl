# LIBRARIES
set level $env(LEVEL)
set lefs [concat $env(CELL_LEFS) $env(MACRO_LEFS)]
set libs [concat $env(LAYOUT_LIBS_SS) $env(MACRO_LIBS)]
if {$level eq "lzd_top"} {
  set part_views $env(ROOT)/build/lzd_part/abstract
  lappend lefs $part_views/lzd_part.lef
  lappend libs $part_views/lzd_part_SS.lib
}
read_lef $env(TECH_LEF)
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $env(IN_FILE)

# NETLIST WITHOUT PHYSICAL CELLS
# A master whose every pin is a supply pin carries no logic: fill, tap and decap cells.
# The netlist with them is the final stage's own.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
set left_out 0
set kept 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getName] in $physical} {
    incr left_out
  } else {
    incr kept
  }
}
if {$left_out == 0} {
  error "no fill, tap or decap instance in $env(IN_FILE)"
}
write_verilog -remove_cells $physical $level.v
puts "VIEWS $level.v: $kept instances, $left_out fill, tap and decap instances left out"

# CONSTRAINTS BY MODE
# Each mode is read as the routed layout is timed, with the tree built, so that the sign-off's
# port delays are written against the register clock pins that they refer to.
set ::clock_tree_built 1
foreach mode {func shift} {
  read_sdc -mode $mode $env(ROOT)/constraints/${level}_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode ${level}_$mode.sdc
  puts "VIEWS ${level}_$mode.sdc written"
}
