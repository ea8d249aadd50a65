set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set views $::env(LOHR_VIEWS)
set corner $::env(LOHR_VIEWS_CORNER)
set check $views/check
file mkdir $check
source [file dirname [info script]]/liberty_ports.tcl

set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_db $::env(LOHR_VIEWS_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
read_spef $views/[dict get {slow lohr_ddp_slow.spef typ lohr_ddp.spef fast lohr_ddp_fast.spef} $corner]
source $views/lohr_ddp.func.sdc

lohr_write_ports $check/flat_$corner.txt

# constraints for the wrapper
# The reference pins are inside the block, where the wrapper cannot see them.
# An input delay is offset instead by the clock arrival at its reference pin
# at this corner, late for -max and early for -min, and that arrival already
# holds the source latency. An output delay is offset by the target clock
# delay that OpenSTA takes for it, because for setup that delay has the late
# network latency but not the late source latency.
set file [open $views/lohr_ddp.func.sdc]
set lines [split [read $file] "\n"]
close $file
set offsets {}
set wrapper [open $check/wrapper_$corner.sdc w]
foreach line $lines {
  if {[string match "current_design *" $line]} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
        -> command direction value options pin ports]} {
    set side [expr {[regexp {(^| )-max( |$)} $options] ? "max" : "min"}]
    regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
    set key [list $direction $pin $clock $side]
    if {![dict exists $offsets $key]} {
      if {$direction eq "input"} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise $side]
        if {$path eq "NULL"} {
          error "no clock arrival at $pin"
        }
        dict set offsets $key [expr {1e9 * [$path arrival]}]
      } else {
        foreach end [find_timing_paths -to [subst $ports] -path_delay $side] {
          if {[get_name [$end target_clk]] eq $clock} {
            dict set offsets $key [expr {1e9 * [$end target_clk_delay]}]
          }
        }
      }
    }
    if {![dict exists $offsets $key]} {
      error "no offset for '$line'"
    }
    set offset [dict get $offsets $key]
    set value [expr {$direction eq "input" ? $value + $offset : $value - $offset}]
    set line "$command [format %.4f $value] $options -source_latency_included $ports"
  } elseif {[string match "*-reference_pin*" $line]} {
    error "cannot rewrite '$line'"
  }
  puts $wrapper $line
}
close $wrapper
