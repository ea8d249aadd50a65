# worst and total slack of setup and hold at each corner, in ns
proc report_corner_slack {file_name} {
  set report [open $file_name w]
  puts $report [format "%-6s %14s %14s %14s %14s" corner setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set row [list $corner]
    foreach side {max min} {
      lappend row [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
      lappend row [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts $report [format "%-6s %14.3f %14.3f %14.3f %14.3f" {*}$row]
  }
  puts $report ""
  puts $report "setup violations [sta::endpoint_violation_count max]"
  puts $report "hold violations   [sta::endpoint_violation_count min]"
  close $report

  set report [open $file_name r]
  puts [read $report]
  close $report
}

# worst paths, setup at the slow corner and hold at the fast one
proc report_worst_paths {prefix} {
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > ${prefix}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > ${prefix}_hold.txt
}

# worst slack of every endpoint, for the correlation with sign-off
proc write_endpoint_slack {file_name} {
  set report [open $file_name w]
  foreach corner {slow fast} {
    foreach side {max min} {
      foreach end [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        puts $report [format "%s\t%s\t%s\t%s\t%.6f" $side $corner [$end check_role] \
          [get_full_name [$end pin]] [expr {1e9 * [$end slack]}]]
      }
    }
  }
  close $report
}
