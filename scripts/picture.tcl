read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# Blocks and the density of the placed cells; single cells are below a pixel at this size,
# and the grid and rails would hide them anyway.
save_image -width 1000 \
  -display_option {Layers/* false} \
  -display_option {Instances/* true} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names true} \
  -display_option {Misc/Instances/Pins false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $env(PICTURE_PNG)
