source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corner_slack.tcl
read_db $::env(LOHR_BUILD)/7_route.odb
set ::clock_tree_built 1
source $::env(LOHR_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set reports $::env(LOHR_BUILD)/reports
set block [ord::get_db_block]

# extracted timing of the routed database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LOHR_BUILD)/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LOHR_BUILD)/7_route.spef
}
report_corner_slack $reports/eco_before.txt
report_worst_paths $reports/eco_before

# placement before the repair
foreach inst [$block getInsts] {
  set location([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# slew, capacitance and hold repair
# The clock tree arrives earlier on routed wires than on the estimates that
# the earlier repairs used, so hold is repaired again here. Sign-off times
# the slow corner with 1.12 times this extraction's capacitance, which the
# slew and capacitance margins cover, and the hold margin covers the
# difference at its minimum-RC corner.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -hold -hold_margin $::env(LOHR_ECO_HOLD_MARGIN) -verbose

# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  if {[info exists location([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, moved or resized cells lose their wires and are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![info exists location($name)] || $location($name) ne $now} {
    lappend changed $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set nets([$net getName]) $net
      }
    }
  }
}
foreach name [array names nets] {
  set wire [$nets($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells added or changed, [array size nets] nets to route again"
global_route -end_incremental

detailed_route -output_drc $reports/eco_drc.rpt -output_maze $::env(LOHR_BUILD)/logs/eco_maze.log -verbose 1
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $reports/eco_drc.rpt -output_maze $::env(LOHR_BUILD)/logs/eco_maze.log -verbose 1
}
check_antennas -report_file $reports/eco_antennas.txt
global_connect
write_db $::env(LOHR_BUILD)/7_eco.odb

# extracted timing after the repair
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LOHR_BUILD)/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LOHR_BUILD)/7_eco.spef
}
report_corner_slack $reports/eco_after.txt
report_worst_paths $reports/eco_after
