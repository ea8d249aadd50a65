read_db $::env(LOHR_VIEWS_DB)
set views $::env(LOHR_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# abstract
# write_abstract_lef covers each occupied layer with one rectangle over the
# die, so the keep-out is cut out of that cover afterwards.
write_abstract_lef -bloat_occupied_layers $views/lohr_ddp.bloated.lef
source [file dirname [info script]]/abstract_outline.tcl

# netlist
# Cells without a signal pin (fill) are left out. Antenna diodes stay, because
# the SPEF names their pins.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set signal 0
  foreach term [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} { lappend physical $master }
}
puts "left out of the netlist: $physical"
write_verilog -remove_cells $physical $views/lohr_ddp.v

# parasitics
# lohr_ddp.spef is nominal and serves the typical corner. The slow and fast
# files differ from it only in their capacitance unit.
source [file dirname [info script]]/parasitics.tcl
lohr_extract $views/lohr_ddp
