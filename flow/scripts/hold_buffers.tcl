source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/parasitics.tcl
read_db $::env(LOHR_HOLD_DB)
set ::clock_tree_built 1
source $::env(LOHR_SDC)
lohr_set_rc
set_propagated_clock [all_clocks]
if {[info exists ::env(LOHR_HOLD_SPEF)]} {
  lohr_read_spef $::env(LOHR_HOLD_SPEF)
} else {
  estimate_parasitics -placement
}

# stage that added each buffer
# Each earlier database lists the hold buffers that stood after its stage.
set stages {}
foreach {stage file} $::env(LOHR_HOLD_STAGES) {
  lappend stages $stage
  set earlier [odb::dbDatabase_create]
  odb::read_db $earlier $file
  foreach inst [[[$earlier getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {[regexp {^(.*/)?hold\d+$} $name] && ![info exists added($name)]} {
      set added($name) $stage
    }
  }
  odb::dbDatabase_destroy $earlier
}
set last [lindex $::env(LOHR_HOLD_LAST) 0]
lappend stages $last

# group of the worst hold path through each buffer
proc hold_group {end} {
  set pin [$end pin]
  set path [$end path]
  set start [sta::get_property $end startpoint]
  set start_clock [sta::get_property $end startpoint_clock]
  set end_clock [$end target_clk]
  if {[$pin is_top_level_port]} {
    return "output ports"
  }
  if {[$start is_top_level_port]} {
    return "input ports"
  }
  set cell [[[$pin instance] cell] name]
  if {$cell eq $::sram} {
    regexp {gen_bank\[(\d+)\]} [get_full_name $pin] -> bank
    return "sram bank $bank inputs"
  }
  if {$start_clock ne "NULL" && $end_clock ne "NULL" && [get_name $start_clock] ne [get_name $end_clock]} {
    return "core_clk and cfg_clk crossings"
  }
  if {[get_name [$pin port]] eq "SCD"} {
    return "scan data"
  }
  if {[[[$start instance] cell] name] eq $::sram} {
    return "sram outputs"
  }
  return "other registers"
}

set block [ord::get_db_block]
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*/)?hold\d+$} $name]} {
    continue
  }
  incr total
  set stage [expr {[info exists added($name)] ? $added($name) : $last}]
  set ends [sta::find_timing_paths -path_delay min -through [get_pins $name/X] -group_path_count 1 -endpoint_path_count 1]
  set group [expr {[llength $ends] ? [hold_group [lindex $ends 0]] : "untimed"}]
  dict incr count [list $group $stage]
  dict incr groups $group
}

set report [open $::env(LOHR_HOLD_REPORT) w]
puts $report [format "%-32s %s %8s" group [join [lmap stage $stages {format %8s $stage}] " "] total]
foreach group [lsort [dict keys $groups]] {
  set row [lmap stage $stages {expr {[dict exists $count [list $group $stage]] ? [dict get $count [list $group $stage]] : 0}}]
  puts $report [format "%-32s %s %8d" $group [join [lmap value $row {format %8d $value}] " "] [dict get $groups $group]]
}
puts $report [format "%-32s %s %8d" total [string repeat " " [expr {9 * [llength $stages] - 1}]] $total]
close $report
puts [exec cat $::env(LOHR_HOLD_REPORT)]
