# slack at every port, and the arrival at every output, in ns
proc lohr_write_ports {file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set report [open $file_name w]
  foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port in $clock_ports} {
      continue
    }
    foreach figure {setup hold} side {max min} {
      puts $report [join [list $port input $figure [lohr_slack [get_ports $port] $side]] "\t"]
    }
  }
  foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    foreach figure {setup hold} side {max min} {
      puts $report [join [list $port output $figure [lohr_slack [get_ports $port] $side]] "\t"]
      set arrival none
      set worst ""
      foreach end [find_timing_paths -to [get_ports $port] -path_delay $side] {
        if {$worst eq "" || [$end slack] < $worst} {
          set worst [$end slack]
          set arrival [format %.4f [expr {1e9 * [$end data_arrival_time]}]]
        }
      }
      puts $report [join [list $port output out_$side $arrival] "\t"]
    }
  }
  close $report
}

proc lohr_slack {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  return [format %.4f $slack]
}
