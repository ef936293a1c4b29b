# tclsh open_band.tcl CLOSED_LEF OPEN_LEF
# The whole outline is closed on each layer in use, but for the M6 band, which the top's
# wires to the far partitions cross. The grid's M6 straps stay in the view as supply pins.
source [file join [file dirname [info script]] settings.tcl]
lassign $argv closed_lef open_lef

set file [open $closed_lef]
set text [read $file]
close $file

set obstructions [string first "\n  OBS" $text]
set pattern "LAYER $band_layer ;\\n\\s*RECT\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+) ;"
if {$obstructions < 0 || ![regexp -start $obstructions -indices $pattern $text whole]} {
  error "no closed $band_layer outline in $closed_lef"
}
regexp -start $obstructions $pattern $text -> left bottom right top
regexp {SIZE\s+\S+\s+BY\s+(\S+)} $text -> height
set band_bottom [expr {0.064 * floor($height * (1.0 - $band_share) / 2 / 0.064)}]
set band_top [expr {0.064 * floor($height * (1.0 + $band_share) / 2 / 0.064)}]
set open_band [format "LAYER %s ;\n     RECT %s %s %s %.3f ;\n     RECT %s %.3f %s %s ;" \
  $band_layer $left $bottom $right $band_bottom $left $band_top $right $top]
set text [string replace $text [lindex $whole 0] [lindex $whole 1] $open_band]

# The writer bloats each closed layer by 0.023 um past the outline's north and south edges,
# which buries the pins on those edges: every M5 pin there sat inside its own layer's
# obstruction, and the top's router left a short at each of them (runs/top_route_channels.rst).
# The obstructions end at the outline, as they already do on the west and east edges.
regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height
set obstructions [string first "\n  OBS" $text]
set clamped 0
set position $obstructions
while {[regexp -start $position -indices {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $text whole]} {
  regexp -start $position {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $text -> x0 y0 x1 y1
  set box [list [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
  if {$box ne [list $x0 $y0 $x1 $y1]} {
    incr clamped
  }
  set rect [format "RECT %.3f %.3f %.3f %.3f ;" {*}$box]
  set text [string replace $text [lindex $whole 0] [lindex $whole 1] $rect]
  set position [expr {[lindex $whole 0] + [string length $rect]}]
}
if {$clamped == 0} {
  error "no obstruction of $closed_lef reaches past the outline; the writer has changed"
}
puts "OUTLINE $clamped obstructions cut back to the outline"

set file [open $open_lef w]
puts -nonewline $file $text
close $file
puts [format "BAND %s open from %.3f to %.3f um in %s" $band_layer $band_bottom $band_top $open_lef]
