source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/parasitics.tcl
read_db $::env(LOHR_BUILD)/7_route.odb
lohr_extract $::env(LOHR_BUILD)/7_route
