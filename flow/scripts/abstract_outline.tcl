# keep-out from the floorplan
# The floorplan obstructs the keep-out on every block layer up to the die
# edge. That one rectangle becomes the notch of the abstract's L-shaped outline.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout [lsort -unique $keepout]
if {[llength $keepout] != 1} {
  error "expected the keep-out as the only obstruction rectangle, found [llength $keepout] rectangles"
}
set keepout [lindex $keepout 0]
set rects {}

# rectangle minus keep-out, in database units
proc cut_keepout {rect} {
  lassign $rect x1 y1 x2 y2
  lassign $::keepout left bottom right top
  if {$left >= $x2 || $right <= $x1 || $bottom >= $y2 || $top <= $y1} {
    return [list $rect]
  }
  set pieces {}
  if {$y1 < $bottom} { lappend pieces [list $x1 $y1 $x2 $bottom] }
  if {$top < $y2} { lappend pieces [list $x1 $top $x2 $y2] }
  set low [expr {max($y1, $bottom)}]
  set high [expr {min($y2, $top)}]
  if {$x1 < $left} { lappend pieces [list $x1 $low $left $high] }
  if {$right < $x2} { lappend pieces [list $right $low $x2 $high] }
  return $pieces
}

proc um {value} {
  set value [expr {$value / double($::micron)}]
  return [expr {$value == round($value) ? round($value) : $value}]
}

proc rect_lines {rects} {
  lmap rect $rects {format "     RECT  %s ;" [join [lmap value $rect {um $value}]]}
}

# obstructions of the bloated abstract
set file [open $views/lohr_ddp.bloated.lef]
set lines [split [read -nonewline $file] \n]
close $file
set first [lsearch -exact $lines "  OBS"]
if {$first < 0} {
  error "no OBS section in $views/lohr_ddp.bloated.lef"
}
set last [expr {$first + [lsearch -exact [lrange $lines $first end] "  END"]}]
if {$last < $first} {
  error "OBS section of $views/lohr_ddp.bloated.lef has no END"
}
set layers {}
foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
    lappend layers $layer
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2] && [llength $layers] > 0} {
    dict lappend rects [lindex $layers end] [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $micron)}}]
  } else {
    error "unexpected line in the OBS section of $views/lohr_ddp.bloated.lef: $line"
  }
}

# L-shaped outline and obstructions
# OVERLAP is the tech LEF's overlap layer, so the chip's placer sees the notch.
set die [$block getDieArea]
set obs [list "  OBS" "    LAYER OVERLAP ;"]
lappend obs {*}[rect_lines [cut_keepout [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]]
foreach layer $layers {
  lappend obs "    LAYER $layer ;"
  foreach rect [dict get $rects $layer] {
    lappend obs {*}[rect_lines [cut_keepout $rect]]
  }
}
lappend obs "  END"

set file [open $views/lohr_ddp.lef w]
puts $file [join [concat [lrange $lines 0 [expr {$first - 1}]] $obs [lrange $lines [expr {$last + 1}] end]] \n]
close $file
file delete $views/lohr_ddp.bloated.lef
puts "abstract: keep-out [join [lmap value $keepout {um $value}]] open on OVERLAP and [join $layers {, }]"
