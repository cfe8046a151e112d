# CLOCK LEAVES
# The tree builder clusters a leaf's registers by its own measure, and on a gated branch shared by several
# units it can hang registers 45 um from their leaf buffer while a sibling leaf, on the same parent net, stands
# beside them. Such far pins set the clock pin slew (engine 6: 66.1 ps at TT on 8 registers of g_lerp[4],
# 45 um from clkbuf_leaf_9 and 2 um from clkbuf_leaf_8). Each far sink goes to the nearest sibling leaf when
# that is under half the distance. Siblings share their parent net, so the sink keeps its clock and its gate,
# and its arrival moves by the difference between two leaves of one level. Returns the nets whose pins changed.
proc reassign_far_clock_sinks {block {far 20.0}} {
  set dbu [$block getDbUnitsPerMicron]
  set changed {}
  set moved 0
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} {
      continue
    }
    set out [$leaf findITerm Y]
    set in [$leaf findITerm A]
    if {$out eq "NULL" || $in eq "NULL" || [$out getNet] eq "NULL" || [$in getNet] eq "NULL"} {
      continue
    }
    set siblings {}
    foreach term [[$in getNet] getITerms] {
      set inst [$term getInst]
      if {$inst ne $leaf && [string match clkbuf_leaf_* [$inst getName]] && [[$term getMTerm] getName] eq "A"} {
        lappend siblings $inst
      }
    }
    if {[llength $siblings] == 0} {
      continue
    }
    foreach term [[$out getNet] getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set sink [$term getInst]
      lassign [$sink getLocation] sx sy
      lassign [$leaf getLocation] lx ly
      set own [expr {double(abs($sx - $lx) + abs($sy - $ly)) / $dbu}]
      if {$own <= $far} {
        continue
      }
      set best ""
      set best_d $own
      foreach sib $siblings {
        lassign [$sib getLocation] bx by
        set d [expr {double(abs($sx - $bx) + abs($sy - $by)) / $dbu}]
        if {$d < $best_d} {
          set best $sib
          set best_d $d
        }
      }
      if {$best ne "" && $best_d < $own / 2} {
        set old [$out getNet]
        set new [[$best findITerm Y] getNet]
        $term disconnect
        $term connect $new
        dict set changed [$old getName] $old
        dict set changed [$new getName] $new
        incr moved
        puts [format "clock leaves: %s from %s (%.1f um) to %s (%.1f um)" [$sink getName] [$leaf getName] $own \
          [$best getName] $best_d]
      }
    }
  }
  puts "clock leaves: $moved sinks moved to a nearer sibling leaf"
  return [dict values $changed]
}
