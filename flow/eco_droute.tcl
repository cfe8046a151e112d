# DETAILED ROUTE OF AN ECO ON A ROUTED DATABASE
# The router can stop in a later pass with DRT-1231, a pin without access point, on a net that the repair did
# not touch (engine 7 and top 7, after 8 and 45 minutes). Its wire then no longer fits the access of a pin
# whose neighbours changed. Two measures, each at that cause:
# - before routing, the signal nets of cells that abut a changed cell in its row are routed again too;
# - should the router still stop on DRT-1231, the wires of the nets at the named pins are removed, and the
#   route runs again, at most three times. Any other error, or a DRT-1231 whose pin is not found, stops.

# Signal nets (not clock, not supply, at most 50 pins) of the cells that abut a changed cell in its row
proc abutting_nets {block changed {gap 0.3}} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($gap * $dbu)}]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
  set grid {}
  set bin [expr {10 * $dbu}]
  foreach b $boxes {
    lassign $b x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      dict lappend grid "$bx,[expr {$y1 / $bin}]" $b
      dict lappend grid "$bx,[expr {$y2 / $bin}]" $b
    }
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
    set near 0
    foreach k [list $key "[expr {[$box xMax] / $bin}],[expr {[$box yMin] / $bin}]"] {
      if {![dict exists $grid $k]} {
        continue
      }
      foreach b [dict get $grid $k] {
        lassign $b x1 y1 x2 y2
        if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[string match clknet_* [$net getName]] || [llength [$net getITerms]] > 50} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc detailed_route_eco {block log args} {
  for {set round 1} {$round <= 4} {incr round} {
    utl::teeFileBegin $log
    set failed [catch {detailed_route {*}$args} err]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $err] || $round == 4} {
      error "eco: detailed route stopped in round $round: $err"
    }
    set f [open $log]
    set text [read $f]
    close $f
    set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    set opened 0
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names $pin, whose instance is not in the database"
      }
      set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "eco: DRT-1231 names $pin, which has no net"
      }
      set net [$term getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: DRT-1231 at $pin, round $round: the wire of [$net getName] is removed"
      incr opened
    }
    if {$opened == 0} {
      error "eco: DRT-1231 in round $round without a pin in $log"
    }
  }
}
