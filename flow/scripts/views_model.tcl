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

# early clock-to-output
# write_timing_model gives each output one arc for each clock edge, from the
# latest path, and the chip then times hold with that late delay. The early
# path to a port is faster even where it is the same path, because the kit's
# pins give a capacitance range whose low end early timing takes (2.3 fF of
# 16 fF at a sg13g2_buf_16 input at the slow corner): 0.09 to 0.11 ns less at
# the slow corner on the block of run 020. An early model therefore follows
# (below), whose clock-to-output delays are the late arc's moved by the early
# minus the late clock-to-output of this session, for each clock and output
# edge. Both arrivals are taken without the derates and without the clock's
# source latency, which the chip applies itself, at the port's load in the
# functional constraints. The output transition is kept from the late arc.
set clock_latency {}
foreach line [split $constraints "\n"] {
  if {[string match "set_clock_latency *" $line]} {
    append clock_latency $line "\n"
  }
}
unset_clock_latency -source [all_clocks]
set early_shift {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set arrivals {}
    foreach side {min max} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 100 -endpoint_path_count 100] {
        set clock [get_property $end startpoint_clock]
        if {$clock eq "" || $clock eq "NULL"} {
          continue
        }
        set key [list [get_name $clock] $side]
        set arrival [expr {1e9 * [$end data_arrival_time]}]
        if {![dict exists $arrivals $key]
            || ($side eq "min" && $arrival < [dict get $arrivals $key])
            || ($side eq "max" && $arrival > [dict get $arrivals $key])} {
          dict set arrivals $key $arrival
        }
      }
    }
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
      if {[dict exists $arrivals [list $clock min]] && [dict exists $arrivals [list $clock max]]} {
        set shift [expr {[dict get $arrivals [list $clock min]] - [dict get $arrivals [list $clock max]]}]
        if {$shift > 0.0} {
          error "early clock-to-output of $name from $clock ($edge) is later than the late one"
        }
        dict set early_shift $name $clock $edge $shift
      }
    }
  }
}
eval $clock_latency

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

# early model
# lohr_ddp_CORNER_early.lib is the same model with each clock-to-output arc
# moved by the shift found above. The chip reads it as the model for early
# (min) timing at that corner, beside the late one (read_liberty -min in
# OpenSTA, set_min_library elsewhere): two arcs in one cell are not taken as a
# minimum and a maximum.
proc lohr_shift_values {line shift} {
  if {![regexp {^(\s*values\(|\s*")} $line]} {
    return $line
  }
  set out ""
  set rest $line
  while {[regexp -indices {[-+]?[0-9]+\.[0-9]+} $rest span]} {
    lassign $span first last
    append out [string range $rest 0 [expr {$first - 1}]]
    append out [format %.5f [expr {[string range $rest $first $last] + $shift}]]
    set rest [string range $rest [expr {$last + 1}] end]
  }
  return $out$rest
}

set early {}
set pin ""
set output 0
set group {}
set shifted 0
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[regexp {^library\s*\(lohr_ddp_\w+\)\s*\{} $line]} {
    set line "library (lohr_ddp_${corner}_early) \{"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set output 0
  }
  if {[regexp {^\s*direction : output;} $line]} {
    set output 1
  }
  if {$output && [regexp {^(\s*)timing\(\) \{} $line -> indent]} {
    set group [list $line]
    continue
  }
  if {[llength $group] == 0} {
    append early $line "\n"
    continue
  }
  lappend group $line
  if {$line ne "$indent\}"} {
    continue
  }
  set related ""
  set type ""
  foreach member $group {
    regexp {related_pin : "([^"]+)";} $member -> related
    regexp {timing_type : (\S+);} $member -> type
  }
  if {$type in {rising_edge falling_edge}} {
    if {![dict exists $early_shift $pin $related]} {
      error "no early clock-to-output for $pin from $related"
    }
    set table ""
    foreach member $group {
      if {[regexp {^\s*(\w+)\(\w*\) \{} $member -> name]} {
        set table $name
      } elseif {[regexp {^\s*\}} $member]} {
        set table ""
      } elseif {$table in {cell_rise cell_fall}} {
        set edge [lindex [split $table _] 1]
        if {![dict exists $early_shift $pin $related $edge]} {
          error "no early $edge clock-to-output for $pin from $related"
        }
        set member [lohr_shift_values $member [dict get $early_shift $pin $related $edge]]
      }
      append early $member "\n"
    }
    incr shifted
  } else {
    append early [join $group "\n"] "\n"
  }
  set group {}
}
if {$shifted == 0 || ![string match "library (lohr_ddp_${corner}_early)*" $early]} {
  error "early model: $shifted arcs moved, or no library name"
}
puts "early model: $shifted clock-to-output arcs moved"
set file [open $views/lohr_ddp_${corner}_early.lib w]
puts -nonewline $file $early
close $file
