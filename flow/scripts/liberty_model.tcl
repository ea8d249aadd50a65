set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(LOHR_VIEWS)
set corner $::env(LOHR_VIEWS_CORNER)
set model $::env(LOHR_CHECK_MODEL)
set check $views/check
source [file dirname [info script]]/liberty_ports.tcl

# wrapper around one instance of the model
# VDD and VSS are left unconnected, as the chip leaves them in timing.
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_corner.lib
# The late model serves late (max) timing and the early model early (min)
# timing, as the chip reads them.
read_liberty -max $model
read_liberty -min [file rootname $model]_early.lib
set cell [get_lib_cells */lohr_ddp]
set ports {}
set buses {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {$name in {VDD VSS}} {
    continue
  }
  set direction [get_property $pin direction]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set ports $bus $direction
  } else {
    dict set ports $name $direction
  }
}
set netlist [open $check/wrapper_$corner.v w]
puts $netlist "module lohr_ddp_wrapper ([join [dict keys $ports] {, }]);"
dict for {name direction} $ports {
  set range ""
  if {[dict exists $buses $name]} {
    set bits [lsort -integer [dict get $buses $name]]
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  puts $netlist "  $direction $range$name;"
}
puts $netlist "  lohr_ddp u_block ([join [lmap name [dict keys $ports] {string cat .$name ($name)}] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $check/wrapper_$corner.v
link_design lohr_ddp_wrapper
source $check/wrapper_$corner.sdc

lohr_write_ports $check/model_$corner.txt
