# Clock arrival at a pin in ns, midway between the early and the late rising
# edge at one corner, source latency included as the port budgets count it.
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc arrivals {pins corner} {
  sta::find_timing
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "no clock arrival at [llength $pins] pins"
  }
  return $times
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# register and gate clock pins below a clock net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# Delay cells go in after the driver of a clock net, one at a time, until the
# mean arrival at pins reaches target at the slow corner. A cell that leaves
# the mean further from the target than before is taken out again.
proc delay_clock_net {net_name pins target} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set location [lmap value [[$iterm getInst] getLocation] {expr {double($value) / $micron}}]
      break
    }
  }
  set gap [expr {$target - [mean [arrivals $pins slow]]}]
  set count 0
  while {$gap > 0} {
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net_name \
      -location $location -buffer_name ${net_name}_delay_$count -net_name ${net_name}_delay]]
    estimate_parasitics -placement
    set last $gap
    set gap [expr {$target - [mean [arrivals $pins slow]]}]
    if {$last - $gap <= 0} {
      error "a delay cell on $net_name did not delay the clock"
    }
    if {abs($gap) >= abs($last)} {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
      }
      foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
      }
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      set gap $last
      break
    }
    incr count
  }
  puts [format "%s: %d delay cells, %.3f ns from the target at slow" $net_name $count $gap]
}

# Liberty's fanout limit binds the clock nets as well, and the repairs leave
# them alone. The tree builder can still give a small gated branch one buffer
# for all its sinks (16 on port0_clk in run 026), so every tree net with more
# loads than the limit gets buffers, each taking up to the limit of loads
# that lie next to one another along x.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # tree nets, upwards from every clock pin through buffers and gates
  set seen {}
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      lappend nets $net
      set source [driver $net]
      if {$source eq "NULL"} {
        break
      }
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst] || [string match sg13g2_inv_* $master]} {
        set net [[$inst findITerm A] getNet]
      } elseif {[string match sg13g2_*lgcp_* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } else {
        break
      }
    }
  }

  set count 0
  foreach net $nets {
    set source [driver $net]
    if {$source eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set cell [[[$source getInst] getMaster] getName]
    if {![is_buffer [$source getInst]]} {
      set cell sg13g2_buf_8
    }
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x [expr {double([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]]) / [llength $members] / $micron}]
      set y [expr {double([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]]) / [llength $members] / $micron}]
      insert_buffer -buffer_cell $cell -load_pins [lmap member $members {lindex $member 2}] -location [list $x $y] \
        -buffer_name clock_split_$count -net_name clock_split_net_$count
      incr count
    }
    puts "clock fanout: [$net getName] split into $groups branches"
  }
  return $count
}
