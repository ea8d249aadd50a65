set block [ord::get_db_block]
set chain_count 4

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind buffers, inverters and clock gates
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return ""
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain ni {core_clk cfg_clk}} {
      error "scan flop [$inst getName] is not clocked from core_clk or cfg_clk"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $domain $x $y [[$inst findITerm CLK] getNet]]
  }
}
set total [llength $flops]

# A flop whose output feeds only the D pin of other flops may be the first
# stage of a synchronizer, and must not end a chain.
proc feeds_flops_only {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Chains take vertical strips of equal flop count from west to east. Each
# chain is ordered from its scan_in port by nearest neighbour, but stays on
# the clock branch of the flop before it (the clock gate, or the ungated net
# of its clock) while a flop of that branch lies within three times the
# nearest distance plus 20 um. Consecutive flops on different branches see
# the whole unshared clock path, with its derate, as hold skew; ordered by
# location alone, 55% of the pairs crossed branches, and most scan hold
# buffers sat on those pairs. cfg_clk flops lead, so each chain changes
# domain at most once.
set micron [$block getDbUnitsPerMicron]
set branch_slack [expr {20 * $micron}]

proc nearest_order {strip x y branch_slack} {
  set order {}
  set branch ""
  foreach domain {cfg_clk core_clk} {
    set left {}
    foreach flop $strip {
      if {[lindex $flop 1] eq $domain} {
        lappend left $flop
      }
    }
    while {[llength $left] > 0} {
      set nearest -1
      set nearest_distance 0
      set same -1
      set same_distance 0
      set index 0
      foreach flop $left {
        set distance [expr {abs([lindex $flop 2] - $x) + abs([lindex $flop 3] - $y)}]
        if {$nearest < 0 || $distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        if {[lindex $flop 4] eq $branch && ($same < 0 || $distance < $same_distance)} {
          set same $index
          set same_distance $distance
        }
        incr index
      }
      if {$same >= 0 && $same_distance <= 3 * $nearest_distance + $branch_slack} {
        set pick $same
      } else {
        set pick $nearest
      }
      set flop [lindex $left $pick]
      set left [lreplace $left $pick $pick]
      lappend order [lrange $flop 0 1]
      lassign $flop - - x y branch
    }
  }
  return $order
}

set flops [lsort -integer -index 2 $flops]
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0 ] getBBox]
  set order [nearest_order $strip [$box xMin] [$box yMin] $branch_slack]

  # The tail drives scan_out, a port that sign-off holds to the mean clock
  # arrival within 0.5 ns. It is therefore taken from the ungated clock net,
  # whose branch the tree stage balances to that mean (run 024: 629 such
  # registers within 0.18 ns of it at slow), and never from a flop that may
  # be a synchronizer's first stage. The nearest such flop to the end moves
  # to the tail. Ordered to the end of a strip, run 024's chain 1 ended in
  # the slice of bank 4, 0.69 ns before the mean.
  set tail [expr {[llength $order] - 1}]
  set index $tail
  while {$index >= 0 && ([feeds_flops_only [lindex $order $index 0]]
      || [llength [[[[lindex $order $index 0] findITerm CLK] getNet] getBTerms]] == 0)} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain has no flop that can end it"
  }
  if {$index != $tail} {
    set flop [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $flop]]
  }
  lappend orders $order
}

# scan enable
set scan_en [[$block findBTerm scan_en] getNet]
foreach flop $flops {
  [[lindex $flop 0] findITerm SCE] connect $scan_en
}

# stitch
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set report [open $::env(LOHR_BUILD)/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $net
  }
  set previous ""
  set lockups 0
  foreach flop [lindex $orders $chain] {
    lassign $flop inst domain
    if {$previous ne "" && $domain ne $previous} {

      # A lockup latch, open while the launching clock is low, holds the data
      # for half a period where the chain passes to the other clock.
      set launch [lindex $last_flop 0]
      set name scan_lockup_$chain
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset_b]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$launch getLocation]
        $cell setPlacementStatus PLACED
      }
      puts $report "  lockup $name from [$launch getName] ($previous) to [$inst getName] ($domain)"
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    set previous $domain
    set last_flop $flop
  }

  # the tail drives scan_out in place of the RTL's tie-off
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  set order [lindex $orders $chain]
  puts $report [format "chain %d: %d flops, %d lockup, head %s, tail %s" $chain [llength $order] $lockups \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# full order for the shift test
foreach order $orders chain {0 1 2 3} {
  puts $report "order $chain"
  foreach flop $order {
    puts $report "  [[lindex $flop 0] getName]"
  }
}
close $report
