# Parasitics as sign-off takes them. The platform's setRC.tcl gives every cut
# a tenth of the kit's resistance and writes that into the database, so the
# cut layers get the technology LEF's figures back. Sign-off scales the
# extracted capacitance by the spread of the kit's other rule sets (1.12 at
# the slow corner, 0.88 at the fast one), and the estimates here do the same.
set lohr_rc_scale {slow 1.12 fast 0.88}

proc lohr_cut_resistances {} {
  set file [open $::platform/lef/sg13g2_tech.lef]
  set layer ""
  set type ""
  set cuts {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set type ""
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer ne "" && $type eq "CUT"} {
      dict set cuts $layer $ohms
    }
  }
  close $file
  if {[dict size $cuts] < 7} {
    error "found cut resistances for [dict keys $cuts] only in the technology LEF"
  }
  return $cuts
}

proc lohr_set_rc {} {
  source $::platform/setRC.tcl
  set cuts [lohr_cut_resistances]
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  # estimates by corner
  set file [open $::platform/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  dict for {corner scale} $::lohr_rc_scale {
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
        continue
      }
      set via [lsearch -exact $arguments -via]
      set at [lsearch -exact $arguments -capacitance]
      if {$at >= 0} {
        lset arguments [expr {$at + 1}] [expr {[lindex $arguments [expr {$at + 1}]] * $scale}]
      }
      if {$via >= 0} {
        set name [lindex $arguments [expr {$via + 1}]]
        set at [lsearch -exact $arguments -resistance]
        lset arguments [expr {$at + 1}] [expr {[dict get $cuts $name] / 1000.0}]
      }
      $command -corner $corner {*}$arguments
    }
  }
}

# extraction, one raw SPEF and a scaled copy for each corner
proc lohr_extract {base} {
  dict for {layer ohms} [lohr_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $base.spef
  dict for {corner scale} $::lohr_rc_scale {
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $base.spef >${base}_$corner.spef
    if {[catch {exec grep -m1 -c "^\\*C_UNIT $scale PF" ${base}_$corner.spef}]} {
      error "no capacitance unit to scale in $base.spef"
    }
  }
}

proc lohr_read_spef {base} {
  foreach corner [dict keys $::lohr_rc_scale] {
    read_spef -corner $corner ${base}_$corner.spef
  }
}
