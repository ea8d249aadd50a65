source [file dirname [info script]]/load.tcl
read_db $::env(LOHR_BUILD)/6_groute.odb

set reports $::env(LOHR_BUILD)/reports
if {![grt::have_routes]} {
  error "6_groute.odb holds no global routes"
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -output_maze $::env(LOHR_BUILD)/logs/route_maze.log \
  -drc_report_iter_step 5 -verbose 1

# checkpoint, so that an antenna round can be redone without the first pass
write_db $::env(LOHR_BUILD)/7_route_first.odb

# Wires that the router reshaped can break antenna rules again, and each
# repair needs a further detailed route.
# repair_antennas can report a change with no violation left, so the loop
# asks check_antennas instead.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $reports/route_drc.rpt -output_maze $::env(LOHR_BUILD)/logs/route_maze.log \
    -verbose 1
}
check_antennas -report_file $reports/route_antennas.txt
global_connect
report_design_area

write_db $::env(LOHR_BUILD)/7_route.odb
