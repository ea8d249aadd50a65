source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corner_slack.tcl
source [file dirname [info script]]/clock_balance.tcl
read_db $::env(LOHR_BUILD)/7_eco2.odb
set ::clock_tree_built 1
source $::env(LOHR_SDC)
source $platform/setRC.tcl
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
# One extraction serves both corners. Sign-off scales its own by corner, so
# these figures are a close estimate and no more.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LOHR_BUILD)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LOHR_BUILD)/6_final.spef
}
report_corner_slack $reports/final_slack.txt
report_worst_paths $reports/final
set clock_report_file $reports/clock_tree_final.txt
source [file dirname [info script]]/clock_report.tcl
report_design_area
report_cell_usage
