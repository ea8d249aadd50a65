source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corner_slack.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/buffer_chains.tcl
read_db $::env(LOHR_BUILD)/5_1_clock_tree.odb
read_sdc $::env(LOHR_SDC)
source [file dirname [info script]]/parasitics.tcl
lohr_set_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The tree builder leaves some clock buffers off the rows, such as those it
# puts on the top edge of the last row above the SRAMs of banks 3 and 4.
# Legalizing moved them some 370 um, next to their sinks, only after the SRAM
# taps below had been chosen on their old positions, and those two banks lost
# about 0.45 ns of their lead. The tree is therefore legalized first.
detailed_placement
# The estimate leaves out nets of ideal clocks, so the clocks are propagated
# first. Before, the tree's arrivals here lacked their wires, some 1.3 ns at
# the slow corner, and both the register branch and the SRAM leads were set
# against those.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

set block [ord::get_db_block]
set reports $::env(LOHR_BUILD)/reports

# register sinks of core_clk, apart from SRAMs and clock gates
set core_sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {$cell ne $sram && ![string match sg13g2_slgcp* $cell]} {
    lappend core_sinks $pin
  }
}

# The tree builder delays the branches to the clock gates and SRAMs against
# each other, but not against its separate branch (core_clk_regs) to the
# registers without a gate. If those clock earlier than the gated registers
# on average, delay cells at its root bring them level.
set free_net [$block findNet core_clk_regs]
if {$free_net eq "NULL"} {
  error "the tree has no core_clk_regs branch"
}
set free_sinks [tree_sinks $free_net]
foreach pin $free_sinks {
  set free([get_full_name $pin]) 1
}
set gated_sinks {}
foreach pin $core_sinks {
  if {![info exists free([get_full_name $pin])]} {
    lappend gated_sinks $pin
  }
}
delay_clock_net core_clk_regs $free_sinks [mean [arrivals $gated_sinks slow]]

# The SRAM takes its clock from the point of its own branch, up to the root,
# that leads the registers of its bank slice by sram_lead at the slow corner.
# The read path gains the lead and the SRAM's long input hold needs fewer
# buffers. The tree builder ends each SRAM's branch in a chain of delay
# buffers that serves that SRAM alone, and that chain is too short for the
# lead in most banks, so the tap may move on into the branch that the SRAM
# shares. Buffers left without a load are removed.
set sram_lead 0.85
set register_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} {
    continue
  }
  regexp {^(.*[./])[^./]+$} [get_full_name [get_cells [$inst getName]]] -> slice
  set slice_pins {}
  foreach pin $register_pins {
    set cell [[[$pin instance] cell] name]
    if {[string first $slice [get_full_name $pin]] == 0 && $cell ne $sram && ![string match sg13g2_slgcp* $cell]} {
      lappend slice_pins $pin
    }
  }
  set earliest [tcl::mathfunc::min {*}[arrivals $slice_pins slow]]
  set clock_pin [$inst findITerm A_CLK]
  set sram_pin [get_pins [$inst getName]/A_CLK]
  set old [$clock_pin getNet]

  # nets up the branch, with the arrival that each offers
  set candidates {}
  set net $old
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
    lappend candidates [list $net [clock_arrival [get_pins [[$source getInst] getName]/A] slow]]
  }

  # The wire from a tap far up the branch adds delay, so each tap is timed
  # once connected, from the first that offers the lead to a few beyond it.
  set best $old
  set best_lead [expr {$earliest - [clock_arrival $sram_pin slow]}]
  set first [lsearch -exact -index 1 -real -sorted -decreasing -bisect $candidates [expr {$earliest - $sram_lead}]]
  set first [expr {max(0, min($first + 1, [llength $candidates] - 1))}]
  if {$best_lead < $sram_lead} {
    foreach candidate [lrange $candidates $first [expr {$first + 4}]] {
      set net [lindex $candidate 0]
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      set lead [expr {$earliest - [arrivals $sram_pin slow]}]
      if {$lead > $best_lead} {
        set best $net
        set best_lead $lead
      }
      if {$lead >= $sram_lead} {
        break
      }
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  while {$old ne $best && [llength [$old getITerms]] == 1} {
    set buffer [[driver $old] getInst]
    set next [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $next
  }
  puts [format "%s: clock %.3f ns ahead of its slice at slow" [$inst getName] $best_lead]
}
estimate_parasitics -placement

# The cfg_clk tree is far smaller than the core_clk tree. Delay cells after
# its port bring its mean arrival, with the middle of the port window, to that
# of core_clk, so that neither crossing direction is short of hold.
set cfg_sinks {}
foreach pin [all_registers -clock cfg_clk -clock_pins] {
  if {![string match sg13g2_slgcp* [[[$pin instance] cell] name]]} {
    lappend cfg_sinks $pin
  }
}
delay_clock_net [[[$block findBTerm cfg_clk] getNet] getName] $cfg_sinks [mean [arrivals $core_sinks slow]]

# clock nets over the fanout limit
if {[split_clock_fanout 8] > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# Port budgets follow the mean clock arrival once the tree is built, so the
# constraints are read again.
set ::clock_tree_built 1
source $::env(LOHR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slack $reports/cts_before_repair.txt

# Setup, then hold at both corners. Legalizing the hold buffers that crowd
# the SRAM pin edges moves cells far enough to undo part of the repair, so it
# is run twice.
for {set round 0} {$round < 2} {incr round} {
  repair_timing -setup -setup_margin 0.1 -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
  detailed_placement
  estimate_parasitics -placement
}

# buffer chains
if {[remove_buffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing -setup -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
global_connect

# reports
report_corner_slack $reports/cts_slack.txt
report_worst_paths $reports/cts
set clock_report_file $reports/clock_tree.txt
source [file dirname [info script]]/clock_report.tcl
report_clock_skew -setup -digits 3
report_design_area

write_db $::env(LOHR_BUILD)/5_cts.odb
