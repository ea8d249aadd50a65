# repair_timing can leave long series strings of small rebuffer cells on a
# path that it then fails to mend (26 buf_1 cells in run 016's tree stage,
# -0.30 ns). Every rebuffer cell that drives, or is driven by, another one
# alone is removed, and the caller repairs again. remove_buffers with no
# argument strips every buffer, the clock tree too, so it is never called
# with an empty list. Only the tree stage calls it, because remove_buffers
# on a globally routed database stopped with a segmentation fault in the
# router's removeNet (run 016).
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![is_rebuffer $inst]} {
      continue
    }
    foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] {
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach term [$net getITerms] {
        if {[$term getInst] ne $inst && [is_rebuffer [$term getInst]]} {
          lappend names [$inst getName]
        }
      }
    }
  }
  set names [lsort -unique $names]
  puts "buffer chains: [llength $names] rebuffer cells removed"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

proc is_rebuffer {inst} {
  return [expr {[string match *rebuffer* [$inst getName]]
    && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}
