source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corner_slack.tcl
source [file dirname [info script]]/clock_balance.tcl
read_db $::env(LOHR_BUILD)/7_eco3.odb
set ::clock_tree_built 1
source $::env(LOHR_SDC)
source [file dirname [info script]]/parasitics.tcl
lohr_set_rc
set_propagated_clock [all_clocks]

set reports $::env(LOHR_BUILD)/reports

# Fill cells only, because the kit's decap cells break Metal1 spacing (M1.b).
set fill {sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill
check_placement -verbose
global_connect

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(LOHR_BUILD)/6_final.odb
write_def $::env(LOHR_BUILD)/6_final.def
write_verilog -remove_cells $fill $::env(LOHR_BUILD)/6_final.v

# extracted timing
lohr_extract $::env(LOHR_BUILD)/6_final
lohr_read_spef $::env(LOHR_BUILD)/6_final
report_corner_slack $reports/final_slack.txt
write_endpoint_slack $reports/final_endpoints.tsv
report_worst_paths $reports/final
set clock_report_file $reports/clock_tree_final.txt
source [file dirname [info script]]/clock_report.tcl
report_design_area
report_cell_usage
