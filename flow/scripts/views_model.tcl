set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set views $::env(LOHR_VIEWS)
set corner $::env(LOHR_VIEWS_CORNER)

# One corner a session, because with several loaded the fast model takes the
# slow corner's clock-to-output delays.
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_db $::env(LOHR_VIEWS_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
read_spef $views/[dict get {slow lohr_ddp_slow.spef typ lohr_ddp.spef fast lohr_ddp_fast.spef} $corner]

# The functional constraints are read without set_driving_cell, because the
# model would count the clock port's driving cell into every arc, and without
# uncertainty and derates, which the chip applies to the block's arcs itself.
set constraints {}
set file [open $views/lohr_ddp.func.sdc]
foreach line [split [read $file] "\n"] {
  if {[string match set_driving_cell* $line] || [string match set_clock_uncertainty* $line]
      || [string match set_timing_derate* $line]} {
    continue
  }
  append constraints $line "\n"
}
close $file
eval $constraints
set_propagated_clock [all_clocks]

write_timing_model -library_name lohr_ddp_$corner -cell_name lohr_ddp $views/lohr_ddp_$corner.lib
