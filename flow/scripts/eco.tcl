source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corner_slack.tcl
source [file dirname [info script]]/clock_balance.tcl
read_db $::env(LOHR_BUILD)/7_route.odb
set ::clock_tree_built 1
source $::env(LOHR_SDC)
source [file dirname [info script]]/parasitics.tcl
lohr_set_rc
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set reports $::env(LOHR_BUILD)/reports
set block [ord::get_db_block]

# extracted timing of the routed database
# The extraction is made in a session of its own, because extract_parasitics
# rewrites the router's patches into wires that detailed_route then refuses
# (DRT-1010, non-orthogonal wire).
lohr_read_spef $::env(LOHR_BUILD)/7_route
report_corner_slack $reports/eco_before.txt
report_worst_paths $reports/eco_before
write_endpoint_slack $reports/eco_before_endpoints.tsv

# The third round runs only on a result that still misses setup or hold.
if {[info exists ::env(LOHR_ECO_IF_VIOLATED)] && [sta::endpoint_violation_count max] == 0
    && [sta::endpoint_violation_count min] == 0} {
  puts "eco: no setup or hold violation, round skipped"
  write_db $::env(LOHR_BUILD)/7_eco.odb
  exit
}

# placement before the repair
foreach inst [$block getInsts] {
  set location([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# clock pins with slow edges
# A few registers and SRAMs hang on upper nets of the tree, far from its
# buffer. Each gets a buffer of its own at its clock pin, so that its clock
# edge is sharp. This comes ahead of the timing repair, which then sees the
# buffer's delay. Placed after it at an SRAM's origin, the buffer made that
# SRAM's clock 0.13 to 0.29 ns later in each round, after its inputs' hold
# had been repaired (run 020).
set micron [$block getDbUnitsPerMicron]
set count 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[$vertex slew rise max] > 0.15e-9} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name clock_edge_buffer_$count -net_name clock_edge_net_$count
    incr count
  }
}
puts "eco: $count clock pins buffered"

# clock nets over the fanout limit
puts "eco: [split_clock_fanout 8] clock buffers added for fanout"

# slow data pins at setup endpoints
# The repair times a net that it changes on its estimate, so a pin swap
# showed +0.166 ns on FFT stage 1 delay-line inputs that routed to -0.117 ns
# again (run 028, both rounds). Their driver's edge at the pin was 0.5 ns
# through the wire. The third round buffers every such pin beside its driver.
if {[info exists ::env(LOHR_ECO_IF_VIOLATED)]} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 0] {
    set pin [$end pin]
    set vertex [lindex [$pin vertices] 0]
    if {max([$vertex slew rise max], [$vertex slew fall max]) < 0.2e-9} {
      continue
    }
    set source [driver [[sta::sta_to_db_pin $pin] getNet]]
    lassign [$source getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name setup_edge_buffer_$count -net_name setup_edge_net_$count
    incr count
  }
  puts "eco: $count setup endpoints buffered"
}

# slew, capacitance, setup and hold repair
# The clock tree arrives earlier on routed wires than on the estimates that
# the earlier repairs used, so hold is repaired again here. The margins leave
# room for the coupling of the new wires, which a second round then repairs.
repair_design -slew_margin 15 -cap_margin 15 -verbose
repair_timing -setup -setup_margin $::env(LOHR_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(LOHR_ECO_HOLD_MARGIN) -verbose

# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[info exists location($name)] && $location($name) eq $now && [$inst getPlacementStatus] eq "PLACED"} {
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

# A round with nothing to repair leaves the routed database as it is.
if {[llength $changed] == 0} {
  puts "eco: nothing to repair"
  global_route -end_incremental
  write_db $::env(LOHR_BUILD)/7_eco.odb
  exit
}

# The detailed router misreads the stored wires of some nets to SRAM pins and
# ports as non-orthogonal (DRT-1010) once the database is read again, so
# those nets are routed again too.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set again [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      set again 1
    }
  }
  if {$again} {
    set nets([$net getName]) $net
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
# Two rounds left three port nets over the ratio in run 014, each needing
# a further diode.
for {set round 0} {$round < 4 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $reports/eco_drc.rpt -output_maze $::env(LOHR_BUILD)/logs/eco_maze.log -verbose 1
}
check_antennas -report_file $reports/eco_antennas.txt
global_connect
write_db $::env(LOHR_BUILD)/7_eco.odb

