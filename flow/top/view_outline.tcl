# tclsh view_outline.tcl BLOATED_LEF LEF
# The writer bloats each closed layer by 0.023 um past the outline's north and south edges,
# which buries the pins on those edges inside their own layer's obstruction. The obstructions
# are cut back to the outline, as in the partition's view, so that a router can reach the
# pins from outside the block.
lassign $argv bloated_lef lef

set file [open $bloated_lef]
set text [read $file]
close $file

regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height
set position [string first "\n  OBS" $text]
if {$position < 0} {
  error "no obstructions in $bloated_lef"
}
set clamped 0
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
  error "no obstruction of $bloated_lef reaches past the outline; the writer has changed"
}

set file [open $lef w]
puts -nonewline $file $text
close $file
puts "OUTLINE $clamped obstructions of $lef cut back to the outline"
