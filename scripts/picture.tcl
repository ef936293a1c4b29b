read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# A routed level shows its signal wiring from M2 to M6 over the macros; the supply grid,
# the fillers and the cells' own shapes stay hidden. A placed level shows its blocks and the
# density of the placed cells, since single cells are below a pixel at this size and the
# grid and rails would hide them anyway.
if {[info exists env(PICTURE_UNITS)]} {
  # Registers keep their unit's name through synthesis, so each unit's registers get a
  # colour of their own; the other cells show grey. Two rulers mark the M6 band.
  set group 0
  foreach unit $env(PICTURE_UNITS) {
    foreach pattern $unit {
      select -type Inst -name $pattern -highlight $group
    }
    incr group
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  foreach edge $env(PICTURE_BAND) {
    gui::add_ruler 0 $edge $width $edge "" band_$edge
  }
  save_image -area [list 0 0 $width $height] -width 1200 \
    -display_option {Layers/* false} \
    -display_option {Instances/* true} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Instances/Pins false} \
    $env(PICTURE_PNG)
  exit
} elseif {[info exists env(PICTURE_ROUTED)]} {
  save_image -width 1000 \
    -display_option {Layers/* true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/* true} \
    -display_option {Instances/Physical/* false} \
    -display_option {Instances/StdCells/* false} \
    -display_option {Misc/Instances/Names true} \
    -display_option {Misc/Instances/Pins false} \
    $env(PICTURE_PNG)
} else {
  save_image -width 1000 \
    -display_option {Layers/* false} \
    -display_option {Instances/* true} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Names true} \
    -display_option {Misc/Instances/Pins false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $env(PICTURE_PNG)
}
