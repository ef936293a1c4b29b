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

set file [open $open_lef w]
puts -nonewline $file $text
close $file
puts [format "BAND %s open from %.3f to %.3f um in %s" $band_layer $band_bottom $band_top $open_lef]
