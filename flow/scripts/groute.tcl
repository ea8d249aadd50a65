source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corner_slack.tcl
read_db $::env(LOHR_BUILD)/5_cts.odb
set ::clock_tree_built 1
source $::env(LOHR_SDC)
source [file dirname [info script]]/parasitics.tcl
lohr_set_rc
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set reports $::env(LOHR_BUILD)/reports

# Metal5 is the top signal layer. TopMetal1 carries the grid and TopMetal2
# belongs to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Crowding Metal2 slows detailed routing most, so the lower layers keep the
# largest share of their tracks back.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# global route
pin_access
if {[catch {global_route -congestion_iterations 30 -congestion_report_file $reports/groute_congestion.rpt \
      -congestion_report_iter_step 5 -verbose} message]} {
  write_db $::env(LOHR_BUILD)/6_groute_failed.odb
  error $message
}

# repair on global-route parasitics
estimate_parasitics -global_routing
report_corner_slack $reports/groute_before_repair.txt
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin 0.03 -verbose
global_route -start_incremental
detailed_placement

# The incremental route reroutes only the nets that repair touched, and in
# run 026 it ended with overflow (GRT-0116) after a clean first route, with
# no report and no markers. Its database is kept, and a full route follows.
if {[catch {global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt} message]} {
  puts "incremental global route failed: $message"
  write_db $::env(LOHR_BUILD)/6_groute_incremental_failed.odb
  if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion_full.rpt \
        -congestion_report_iter_step 5 -verbose} message]} {
    write_db $::env(LOHR_BUILD)/6_groute_failed.odb
    error $message
  }
}

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/groute_antennas.txt
global_connect

# reports
estimate_parasitics -global_routing
report_corner_slack $reports/groute_slack.txt
report_worst_paths $reports/groute
write_endpoint_slack $reports/groute_endpoints.tsv
report_design_area

# Detailed routing starts only from a database that is close to meeting
# setup, because repair after it is slow and costs another route.
set wns [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
if {$wns < $::env(LOHR_ROUTE_WNS_LIMIT)} {
  write_db $::env(LOHR_BUILD)/6_groute_failed.odb
  error [format "setup WNS %.3f ns at the slow corner is below %s ns, so the route is not started" \
    $wns $::env(LOHR_ROUTE_WNS_LIMIT)]
}

write_db $::env(LOHR_BUILD)/6_groute.odb

# track use in the router region
source [file dirname [info script]]/track_use.tcl
