source [file dirname [info script]]/load.tcl
read_db $::env(LOHR_BUILD)/3_pdn.odb
read_sdc $::env(LOHR_SDC)
source [file dirname [info script]]/parasitics.tcl
lohr_set_rc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Slice registers sit in the rows beside their SRAM's pin edge, each as near
# as the rows allow to the pin that it drives or samples. They stay fixed
# through global placement, so the logic settles around them.
set site [expr {round(0.48 * $micron)}]
set pinned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  regexp {^(.*[./])[^./]+$} [$inst getName] -> slice
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  set clock_x [lindex [[$inst findITerm A_CLK] getAvgXY] 1]

  # six nearest rows on the pin side, each with its next free x
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $edge)}]
      lappend rows [list $distance [$row_box yMin] [$row getOrient] [$box xMin]]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 5]

  # target x at the connected SRAM pin
  set registers {}
  foreach member [$block getInsts] {
    if {[string first $slice [$member getName]] != 0 || [$member findITerm D] eq "NULL"} {
      continue
    }
    set target $clock_x
    foreach pin {D Q} {
      set net [[$member findITerm $pin] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
          set target [lindex [$iterm getAvgXY] 1]
        }
      }
    }
    lappend registers [list $member $target]
  }

  # west to east, each register into the row that moves it least
  foreach entry [lsort -integer -index 1 $registers] {
    lassign $entry member target
    set width [[$member getMaster] getWidth]
    set best {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] distance y orient free
      set x [expr {min($target - $width / 2, [$box xMax] - $width)}]
      set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
      if {$x < $free} {
        set x $free
      }
      if {$x + $width > [$box xMax]} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $target) + $distance}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $index $x $y $orient]
      }
    }
    if {$best eq {}} {
      error "no room for [$member getName] beside [$inst getName]"
    }
    lassign $best cost index x y orient
    $member setOrient $orient
    $member setLocation $x $y
    $member setPlacementStatus FIRM
    lset rows $index 3 [expr {$x + $width}]
    lappend pinned $member
  }
  puts "[llength $registers] registers of $slice placed at its pins"
}

# global placement
global_placement -density 0.55 -routability_driven

foreach member $pinned {
  $member setPlacementStatus PLACED
}

# scan chains by placement
source [file dirname [info script]]/scan_stitch.tcl

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# setup repair before the tree, mainly to buffer the scan enable's 10,000 loads
repair_timing -setup -skip_pin_swap

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supply connections of the new cells
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# setup at the slow corner
estimate_parasitics -placement
set reports $::env(LOHR_BUILD)/reports
report_wns > $reports/place_wns.txt
report_tns >> $reports/place_wns.txt
set summary [open $reports/place_wns.txt a]
puts $summary "violating endpoints [sta::endpoint_violation_count max]"
close $summary
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup.txt
report_wns
report_tns
report_design_area

write_db $::env(LOHR_BUILD)/4_place.odb
write_def $::env(LOHR_BUILD)/4_place.def
