set level $::env(LEVEL)
set out $::env(OUT)
set step $::env(STEP)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/levels/$level.tcl
source flow/eco_droute.tcl
source flow/scan_ends.tcl

# CLOCK PIN SLEW
# The repair stage leaves clock nets alone, and the installed OpenSTA judges no limit set with
# set_max_transition -clock_path (at 15 ps the lane's report listed nothing, and -data_path listed pins), so
# the slews are read here pin by pin. Sign-off read 69.0 ps at TT on top 10, on 12 registers 25 to 60 um
# from their leaf buffer. That buffer, and any other leaf buffer with a clock pin over the limit less the
# margin, moves to the median of its sinks; a register over it on an upper net of the tree goes to a leaf
# buffer instead (nearest_child_leaf). The move shortens the branch's latency (top 10: hold -4.8 ps at FF on a scan
# path from one of its registers), so the moved database is extracted and repaired in one more round of the
# repair stage before the check.
set limit_ps 60.0
set margin_pct 10.0
set target_ps [expr {$limit_ps * (1.0 - $margin_pct / 100.0)}]

proc load_timing {odb spef corners} {
  read_db $odb
  set ::corners $corners
  uplevel #0 source flow/corners.tcl
  set ::clock_tree_built 1
  uplevel #0 source flow/timing_setup.tcl
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Clock pins of registers, macros and partitions, with their slew in ps (the SDC's unit), worst first. Only
# the typical corner is loaded, since slew_max takes the worst of all loaded corners.
proc clock_pin_slews {} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    lappend rows [list [get_full_name $pin] [get_property $pin slew_max]]
  }
  if {[llength $rows] == 0} {
    error "clock pins: no register clock pin found"
  }
  return [lsort -real -decreasing -index 1 $rows]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A route restarted after DRT-1231 in the same session stalled at hundreds of markers wherever it happened
# (1,364 in top 10's first repair round), and every route begun by a new session ended at 0. So the named pins'
# nets lose their wires, the database is written, and the session exits with code 3 for make to start the next.
proc route_or_retry {block log} {
  global out route_iterations
  set iterations {}
  if {[info exists route_iterations]} {
    set iterations [list -droute_end_iter $route_iterations]
  }
  utl::teeFileBegin $log
  set failed [catch {detailed_route {*}$iterations -output_drc $out/5_clock_drc.rpt -verbose 1} err]
  utl::teeFileEnd
  if {!$failed} {
    return
  }
  if {![string match *DRT-1231* $err]} {
    error "clock pins: detailed route stopped: $err"
  }
  set f [open $log]
  set text [read $f]
  close $f
  set opened 0
  foreach {line pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "clock pins: DRT-1231 names $pin, whose instance is not in the database"
    }
    set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "clock pins: DRT-1231 names $pin, which has no net"
    }
    set net [$term getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "clock pins: DRT-1231 at $pin: the wire of [$net getName] is removed"
    incr opened
  }
  if {$opened == 0} {
    error "clock pins: DRT-1231 without a pin in $log"
  }
  write_db $out/5_clock_retry.odb
  exit 3
}

# A register that the tree builder hung on an upper net of the tree, among the leaf buffers that it drives,
# takes that net's slew: the net spans the whole branch (engine, clean build 4: 67.2 ps at TT on a clock gate's
# enable register, on the level-1 net of core_clk_regs, about 75 um wide). Moving the net's driver to the
# median of its sinks moves every leaf below it: there, the stage2 buffer of the lerp units moved 56 um and
# setup at SS fell from -3.3 to -48.0 ps. So such a register goes to the nearest leaf buffer on its net
# instead. It is then clocked at the depth of the other registers of its branch, through the same clock gate,
# one buffer later than before, and the repair round that follows the stage sees its new paths. Returns that
# leaf, or "" when the driver drives no leaf buffer.
proc nearest_child_leaf {block driver term} {
  if {[string match clkbuf_leaf_* [$driver getName]]} {
    return ""
  }
  lassign [[$term getInst] getLocation] sx sy
  set best ""
  set best_d 0
  foreach t [[[$driver findITerm Y] getNet] getITerms] {
    set inst [$t getInst]
    if {[$t isOutputSignal] || ![string match clkbuf_leaf_* [$inst getName]] || [[$t getMTerm] getName] ne "A"} {
      continue
    }
    lassign [$inst getLocation] x y
    set d [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$best eq "" || $d < $best_d} {
      set best $inst
      set best_d $d
    }
  }
  return $best
}

if {$step eq "move"} {
  load_timing $out/5_eco.odb $out/5_eco.spef {tt}
  set block [ord::get_db_block]
  set drivers {}
  set to_leaves {}
  foreach row [clock_pin_slews] {
    lassign $row name slew
    if {$slew <= $target_ps} {
      break
    }
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
      error [format "clock pins: %s at %.1f ps is not driven by a clock buffer or inverter" $name $slew]
    }
    puts [format "clock pins: %s %.1f ps, from %s" $name $slew [$driver getName]]
    set leaf [nearest_child_leaf $block $driver [sta::sta_to_db_pin [get_pins $name]]]
    if {$leaf ne ""} {
      lappend to_leaves [list [sta::sta_to_db_pin [get_pins $name]] $leaf]
    } else {
      dict set drivers [$driver getName] $driver
    }
  }

  # The scan ends are traded in the same incremental route as the moves
  global_route -start_incremental
  set touched {}
  foreach net [scan_end_fix $block] {
    dict set touched [$net getName] $net
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $to_leaves {
    lassign $entry term leaf
    set old [$term getNet]
    set new [[$leaf findITerm Y] getNet]
    $term disconnect
    $term connect $new
    dict set touched [$old getName] $old
    dict set touched [$new getName] $new
    lassign [[$term getInst] getLocation] sx sy
    lassign [$leaf getLocation] lx ly
    puts [format "clock pins: %s to leaf %s, %.1f um away" [[$term getInst] getName] [$leaf getName] \
      [expr {double(abs($sx - $lx) + abs($sy - $ly)) / $dbu}]]
  }
  if {[dict size $drivers] == 0 && [dict size $touched] == 0} {
    puts "clock pins: none over [format %.0f $target_ps] ps at TT, and no scan end to trade; 5_eco is kept"
    # cp without -p, so that the copies are newer than the stage's stamp
    exec cp $out/5_eco.odb $out/5_clock.odb
    exec cp $out/5_eco.spef $out/5_clock.spef
    exit 0
  }
  set moved {}
  foreach driver [dict values $drivers] {
    set xs {}
    set ys {}
    foreach term [[[$driver findITerm Y] getNet] getITerms] {
      if {![$term isOutputSignal]} {
        set box [[$term getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    lassign [$driver getLocation] x0 y0
    $driver setLocation [median $xs] [median $ys]
    lappend moved $driver
    foreach pin {A Y} {
      set net [[$driver findITerm $pin] getNet]
      dict set touched [$net getName] $net
    }
    puts [format "clock pins: %s moved from (%.1f, %.1f) to the median of its %d sinks" [$driver getName] \
      [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [llength $xs]]
  }
  set status {}
  foreach inst [$block getInsts] {
    if {$inst ni $moved} {
      dict set status $inst [list [$inst getPlacementStatus] [$inst getLocation]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst entry} $status {
    lassign $entry placement location
    $inst setPlacementStatus $placement
    if {[$inst getLocation] ne $location} {
      error "clock pins: legalization moved [$inst getName], which was locked"
    }
  }
  foreach driver $moved {
    lassign [$driver getLocation] x y
    puts [format "clock pins: %s legal at (%.1f, %.1f)" [$driver getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  foreach net [abutting_nets $block $moved] {
    dict set touched [$net getName] $net
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "clock pins: [dict size $touched] nets to route again"
  global_route -end_incremental -allow_congestion -congestion_report_file $out/5_clock_congestion.rpt
  route_or_retry $block $out/5_clock_droute.log
  # Extraction drops the router's patches, so it runs in a session of its own
  write_db $out/5_clock_moved.odb
  exit 0
}

if {$step eq "route"} {
  read_db $out/5_clock_retry.odb
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  route_or_retry [ord::get_db_block] $out/5_clock_droute.log
  write_db $out/5_clock_moved.odb
  exit 0
}

if {$step eq "extract"} {
  read_db $out/5_clock_moved.odb
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/5_clock_moved.spef
  exit 0
}

if {$step eq "check"} {
  load_timing $out/5_clock.odb $out/5_clock.spef {tt}
  set scene [sta::find_scene tt]
  puts [format "corner tt: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  set rows [clock_pin_slews]
  set misses {}
  foreach row $rows {
    if {[lindex $row 1] > $limit_ps} {
      lappend misses $row
    }
  }
  puts [format "clock pins: %d pins, worst %s at %.1f ps (limit %.0f ps at TT)" [llength $rows] \
    [lindex $rows 0 0] [lindex $rows 0 1] $limit_ps]
  if {[llength $misses] > 0} {
    error "clock pins: [llength $misses] clock pins over $limit_ps ps at TT, the worst [lindex $misses 0]"
  }
  set far {}
  foreach row [scan_end_offsets [ord::get_db_block]] {
    lassign $row chain flop offset window
    puts [format "scan ends: chain %s, %s at %+.1f ps from the mean (window %.1f ps)" $chain $flop $offset $window]
    if {abs($offset) > $window} {
      lappend far $row
    }
  }
  if {[llength $far] > 0} {
    error "scan ends: [llength $far] chain ends outside the window at TT: $far"
  }
  exit 0
}
error "clock pins: unknown step $step"
