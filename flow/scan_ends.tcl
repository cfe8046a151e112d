# SCAN CHAIN ENDS
# The first and the last flop of a chain sit on a port path (scan_in to SI, QN to scan_out), so sign-off holds
# their clock arrival to 5% of the period from the mean arrival at the registers. The chains are cut along the
# placement snake before the tree exists, so an end can land on a late gated branch: top 11 failed at 47.0 ps at
# TT on a merge slot register that ended chain 21, and 46.8 ps on the one that began chain 22. Here the arrival
# of each end is read at TT with the routed parasitics. An end more than 80% of the window from the mean trades
# places with the nearest flop of the same chain that lies within half of it. The margin allows for the faster
# corner, where the same register read 50.8 ps.
set scan_end_trigger 0.8
set scan_end_choice 0.5
set scan_end_reach 200

# Arrival at a flop's clock pin in ps, midway between its early and late arrival, as for the port budgets
proc scan_end_arrival {inst} {
  set pin [get_pins "[$inst getName]/CLK"]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc scan_end_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# Repair puts buffers and delay cells on scan paths
proc scan_end_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The SI pin that a net reaches through buffers alone, or "" at a port or a partition pin
proc scan_end_next_si {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend found $term
      } elseif {[scan_end_is_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan ends: [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# The top-level chains: for each scan_in port whose chain starts on a flop of this level, the flops in
# order and the pin on the last flop's output net that leads to scan_out
proc scan_end_chains {block} {
  set chains {}
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
      continue
    }
    set first [scan_end_next_si [$port getNet]]
    if {$first eq ""} {
      continue
    }
    set flops [list [$first getInst]]
    while 1 {
      set next [scan_end_next_si [[[lindex $flops end] findITerm QN] getNet]]
      if {$next eq ""} {
        break
      }
      lappend flops [$next getInst]
      if {[llength $flops] > 5000} {
        error "scan ends: chain $chain does not end"
      }
    }
    # Back from scan_out through buffers to the pin on the last flop's output net
    set out [$block findBTerm "scan_out\[$chain\]"]
    set net [$out getNet]
    set sink ""
    while {$net ne [[[lindex $flops end] findITerm QN] getNet]} {
      set driver [scan_end_driver $net]
      if {$driver eq "" || ![scan_end_is_buffer [$driver getInst]]} {
        error "scan ends: scan_out\[$chain\] is not reached through buffers from [[lindex $flops end] getName]"
      }
      set sink [[$driver getInst] findITerm A]
      set net [$sink getNet]
      if {$net eq "NULL"} {
        error "scan ends: scan_out\[$chain\] has an unconnected buffer"
      }
    }
    if {$sink eq ""} {
      error "scan ends: scan_out\[$chain\] has no port buffer"
    }
    dict set chains $chain [list $flops $sink]
  }
  return $chains
}

proc scan_end_move {term net touched_name} {
  upvar $touched_name touched
  set old [$term getNet]
  dict set touched [$old getName] $old
  dict set touched [$net getName] $net
  $term disconnect
  $term connect $net
}

# Trades the ends that lie too far from the mean; returns the nets whose pins changed
proc scan_end_fix {block} {
  global scan_end_trigger scan_end_choice scan_end_reach
  set touched {}
  dict for {chain entry} [scan_end_chains $block] {
    lassign $entry flops sink
    set clock [get_full_name [get_property [get_pins "[[lindex $flops 0] getName]/CLK"] clocks]]
    set window [expr {0.05 * [get_property [get_clocks $clock] period]}]
    set mean [mean_clock_arrival $clock]
    foreach side {first last} {
      set count [llength $flops]
      set end [expr {$side eq "first" ? 0 : $count - 1}]
      set step [expr {$side eq "first" ? 1 : -1}]
      set flop [lindex $flops $end]
      set offset [expr {[scan_end_arrival $flop] - $mean}]
      puts [format "scan ends: chain %s %s flop %s at %+.1f ps from the mean of %s (window %.1f ps)" $chain $side \
        [$flop getName] $offset $clock $window]
      if {abs($offset) <= $scan_end_trigger * $window} {
        continue
      }
      set choice -1
      for {set i [expr {$end + $step}]} {abs($i - $end) <= $scan_end_reach && $i > 0 && $i < $count - 1} \
        {incr i $step} {
        if {abs([scan_end_arrival [lindex $flops $i]] - $mean) <= $scan_end_choice * $window} {
          set choice $i
          break
        }
      }
      if {$choice < 0} {
        error "scan ends: chain $chain has no flop within [expr {$scan_end_choice * $window}] ps of the mean\
          among the $scan_end_reach next to its $side flop"
      }
      set g [lindex $flops $choice]
      set before [lindex $flops [expr {$choice - 1}]]
      set after [lindex $flops [expr {$choice + 1}]]
      set g_in [[$g findITerm SI] getNet]
      set after_in [[$after findITerm SI] getNet]
      if {$side eq "last"} {
        # before -> g -> after ... -> end -> port becomes before -> after ... -> end -> g -> port
        set end_out [$sink getNet]
        scan_end_move [$after findITerm SI] $g_in touched
        scan_end_move [$g findITerm SI] $end_out touched
        scan_end_move $sink $after_in touched
        set flops [concat [lreplace $flops $choice $choice] [list $g]]
      } else {
        # port -> end -> ... before -> g -> after becomes port -> g -> end -> ... before -> after
        set first_in [[$flop findITerm SI] getNet]
        scan_end_move [$g findITerm SI] $first_in touched
        scan_end_move [$flop findITerm SI] $after_in touched
        scan_end_move [$after findITerm SI] $g_in touched
        set flops [concat [list $g] [lreplace $flops $choice $choice]]
      }
      puts [format "scan ends: chain %s %s flop is now %s at %+.1f ps, %d places from the end" $chain $side \
        [$g getName] [expr {[scan_end_arrival $g] - $mean}] [expr {abs($choice - $end)}]]
    }
  }
  return [dict values $touched]
}

# Each end's offset, for the stage's check
proc scan_end_offsets {block} {
  set rows {}
  dict for {chain entry} [scan_end_chains $block] {
    lassign $entry flops sink
    set clock [get_full_name [get_property [get_pins "[[lindex $flops 0] getName]/CLK"] clocks]]
    set window [expr {0.05 * [get_property [get_clocks $clock] period]}]
    set mean [mean_clock_arrival $clock]
    foreach flop [list [lindex $flops 0] [lindex $flops end]] {
      lappend rows [list $chain [$flop getName] [expr {[scan_end_arrival $flop] - $mean}] $window]
    }
  }
  return $rows
}
