set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set views $::env(LOHR_VIEWS)
set corner $::env(LOHR_VIEWS_CORNER)
set model $views/lohr_ddp_$corner.lib

# One corner a session, because with several loaded the fast model takes the
# slow corner's clock-to-output delays.
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_db $::env(LOHR_VIEWS_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
read_spef $views/[dict get {slow lohr_ddp_slow.spef typ lohr_ddp.spef fast lohr_ddp_fast.spef} $corner]

# The functional constraints are read without clock uncertainty, which the
# chip applies itself. The derates are kept aside for the setup and hold arcs
# below. The reference pins are dropped, because the model takes no port delay
# and the slacks below need fixed input delays.
set constraints {}
set derates {}
set delayed {}
set file [open $views/lohr_ddp.func.sdc]
foreach line [split [read $file] "\n"] {
  if {[string match set_clock_uncertainty* $line]} {
    continue
  }
  if {[string match set_timing_derate* $line]} {
    append derates $line "\n"
    continue
  }
  regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} line
  if {[regexp {^set_input_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    lappend delayed $port
  }
  append constraints $line "\n"
}
close $file
set delayed [lsort -unique $delayed]
eval $constraints
set_propagated_clock [all_clocks]

# driving cells
# Each input keeps its driving cell's slew but not its delay, which the chip
# counts at the pin. With the delay the clock pins would add it to every arc,
# and with an ideal edge the first clock buffer was 15 to 72 ps fast. OpenSTA
# has no command to remove a driving cell, so its internal one is given none.
foreach port [all_inputs] {
  set rise [get_property $port slew_max_rise]
  set fall [get_property $port slew_max_fall]
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}

write_timing_model -library_name lohr_ddp_$corner -cell_name lohr_ddp $model

# derates on the setup and hold arcs
# write_timing_model leaves the derates out, and the chip's cell and net
# derates never reach a setup or hold arc. Each input's arcs therefore get the
# slack that the block's own derates take from it. The resets have a maximum
# delay instead of an input delay and keep their arcs.
proc lohr_input_slacks {ports} {
  set slacks {}
  foreach port $ports {
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set slacks $port $side $edge [get_property [get_ports $port] slack_${side}_$edge]
      }
    }
  }
  return $slacks
}

set nominal [lohr_input_slacks $delayed]
eval $derates
set derated [lohr_input_slacks $delayed]

set file [open $model]
set lines [split [read $file] "\n"]
close $file
set text {}
set pin ""
set check ""
set table ""
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type : (\S+);} $line -> check
  regexp {^\s*(\w+)\((\w+)\) \{} $line -> table
  if {$pin in $delayed && $check in {setup_rising hold_rising}
      && $table in {rise_constraint fall_constraint}
      && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head value tail]} {
    set side [dict get {setup_rising max hold_rising min} $check]
    set edge [lindex [split $table _] 0]
    set before [dict get $nominal $pin $side $edge]
    set after [dict get $derated $pin $side $edge]
    if {[string is double -strict $before] && [string is double -strict $after]
        && abs($before) < 1e6 && abs($after) < 1e6} {
      set line $head[format %.5f [expr {$value + $before - $after}]]$tail
    }
  }
  append text $line "\n"
}
set file [open $model w]
puts -nonewline $file [string trimright $text "\n"]\n
close $file
