# DRIVER SIZING ON EXTRACTED SLEW
# On a routed database the resizer has no estimate for the wires it would rebuffer (EST-0027), so repair_design
# on extracted parasitics counts a slew miss as repaired without a change. Top 8's second round found 31 misses
# and resized one cell. Global-route estimates read 13 to 18% under the extracted slew on the top's long nets to
# the four lanes (276 to 289 ps against 323 to 335 at SS), which is how those nets passed repair before routing.
# So every buffer or inverter whose output slew, on extracted parasitics, is over the limit less the margin takes
# the next larger size of its kind and threshold voltage, until it is under or there is none larger. The net keeps
# its wire, so its extracted parasitics still hold for the new size. Returns the resized instances.
proc size_up_slew_drivers {block limit_ps margin_pct} {
  set target [expr {$limit_ps * (1.0 - $margin_pct / 100.0)}]
  set db [ord::get_db]
  set sizes {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> kind size fast vt]} {
        dict lappend sizes "$kind,$vt" [list $size$fast [$master getName]]
      }
    }
  }
  set resized {}
  set unsized {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set misses {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
          continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
        if {[llength $pin] == 0} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $target} {
          lappend misses [list $inst $master $slew]
        }
      }
    }
    if {[llength $misses] == 0} {
      break
    }
    set changed 0
    foreach miss $misses {
      lassign $miss inst master slew
      if {![regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> kind size fast vt]} {
        dict set unsized [$inst getName] [format "%s %.1f ps" $master $slew]
        continue
      }
      set next ""
      foreach entry [lsort -real -index 0 [lmap e [dict get $sizes "$kind,$vt"] {list [string trimright [lindex $e 0] f] [lindex $e 1]}]] {
        lassign $entry candidate name
        if {$candidate > $size} {
          set next $name
          break
        }
      }
      if {$next eq "" || [$inst isDoNotTouch]} {
        dict set unsized [$inst getName] [format "%s %.1f ps" $master $slew]
        continue
      }
      puts [format "slew sizing: %s %s -> %s (%.1f ps over %.1f)" [$inst getName] $master $next $slew $target]
      $inst swapMaster [$db findMaster $next]
      dict set resized [$inst getName] $inst
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  foreach name [dict keys $unsized] {
    puts "slew sizing: $name left as it is ([dict get $unsized $name])"
  }
  puts "slew sizing: [dict size $resized] cells resized against [format %.0f $target] ps"
  return [dict values $resized]
}
