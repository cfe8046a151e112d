# CLOCK TAPS BY ARRIVAL
# A partition's clock pin and each macro's come off the root before the tree, and join it here at the buffer
# whose output arrival suits them. The tree builder otherwise treats the partitions as macros with an
# insertion delay of their own, and delayed every register of the top by 19 buffers to match them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# REGISTER ARRIVAL
set arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin ne "" && "core_clk" in [get_property [get_property $pin clocks] name]} {
      lappend arrivals [clock_arrival [$inst getName]/CLK]
    }
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "core_clk registers: %d, arrival %.1f to %.1f ps, mean %.1f ps at SS" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $register_mean]

# TREE NODES
# Every buffer of the tree that no clock gate follows, with the root port itself
set port_box [[$block findBTerm core_clk] getBBox]
set nodes [list [list $root_net "" [$port_box xMin] [$port_box yMin]]]
set frontier [list $root_net]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lassign [$inst getLocation] x y
          lappend nodes [list $output [$inst getName]/Y $x $y]
          lappend next $output
        }
      }
    }
  }
  set frontier $next
}
puts "tree nodes without a clock gate: [llength $nodes]"

# TARGETS
# A partition's own tree comes from its Liberty view, as the mean of its shortest and longest clock paths at
# SS, so that its registers line up with the top's. A macro is clocked with the registers.
proc view_insertion {master} {
  set file [open build/$master/handoff/${master}_ss.lib]
  set text [read $file]
  close $file
  if {![regexp {min_clock_tree_path;[^"]*"([-0-9.]+)"} $text -> shortest] ||
      ![regexp {max_clock_tree_path;[^"]*"([-0-9.]+)"} $text -> longest]} {
    error "no clock tree path in the $master view"
  }
  return [expr {($shortest + $longest) / 2}]
}

# The first choice assumes one buffer of about 20 ps and M5 wire at the tree's estimate. Each later round
# fits the wire term of every tap that missed its target by over 15 ps to what it measured, and chooses again.
# Nodes within 150 um come first, since a longer branch breaks the clock slew limit. A macro may also hang
# from a node up to 300 um away through a repeater halfway, because the line buffers at the right end of the
# lower-right quarter have no tree node within 150 um early enough for them, and were clocked 140 ps late.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set taps {}
foreach entry $macro_clocks {
  lassign $entry inst pin
  set master [[$inst getMaster] getName]
  set target $register_mean
  set reach 1
  if {[info exists partitions] && $master in $partitions} {
    set target [expr {$register_mean - [view_insertion $master]}]
    set reach 0
  }
  set tap [odb::dbInst_create $block $tap_master "clock_tap_[$inst getId]_$pin"]
  set tap_net [odb::dbNet_create $block "clock_tap_[$inst getId]_${pin}_net"]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$inst findITerm $pin] connect $tap_net
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  dict set taps "[$inst getName]/$pin" [list $tap $target $x $y 0.0019 $reach]
}

proc choose_node {nodes target x y wire reach} {
  global dbu
  set best ""
  foreach node $nodes {
    lassign $node net driver node_x node_y
    set arrival [expr {$driver eq "" ? 0.0 : [clock_arrival $driver]}]
    set length [expr {double(abs($node_x - $x) + abs($node_y - $y)) / $dbu}]
    set estimate [expr {$arrival + 20.0 + $wire * $length * $length}]
    set cost [expr {abs($estimate - $target) + ($length > 150 ? 1000 : 0)}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $net $arrival $length $estimate 0 $node_x $node_y]
      set best_cost $cost
    }
    if {$reach} {
      set estimate [expr {$arrival + 40.0 + 2 * $wire * ($length / 2) * ($length / 2)}]
      set cost [expr {abs($estimate - $target) + 5 + ($length > 300 ? 1000 : 0)}]
      if {$cost < $best_cost} {
        set best [list $net $arrival $length $estimate 1 $node_x $node_y]
        set best_cost $cost
      }
    }
  }
  return $best
}

# A tap that met its target keeps its node, since choosing again for every tap moved the others too
set open_taps [dict keys $taps]
for {set round 1} {$round <= 4} {incr round} {
  dict for {pin_name tap_entry} $taps {
    if {$pin_name ni $open_taps} {
      continue
    }
    lassign $tap_entry tap target x y wire reach
    lassign [choose_node $nodes $target $x $y $wire $reach] net arrival length estimate chained node_x node_y
    set input [$tap findITerm A]
    set repeater [$block findInst "[$tap getName]_repeater"]
    if {$chained && $repeater eq "NULL"} {
      set repeater [odb::dbInst_create $block $tap_master "[$tap getName]_repeater"]
      set repeater_net [odb::dbNet_create $block "[$tap getName]_repeater_net"]
      $repeater_net setSigType CLOCK
      [$repeater findITerm Y] connect $repeater_net
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $repeater_net
    } elseif {!$chained && $repeater ne "NULL"} {
      set repeater_net [[$repeater findITerm Y] getNet]
      $input disconnect
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $repeater_net
    }
    if {$chained} {
      $repeater setLocation [expr {($node_x + $x) / 2}] [expr {($node_y + $y) / 2}]
      $repeater setPlacementStatus PLACED
      set input [$repeater findITerm A]
    }
    if {[$input getNet] ne $net} {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
    }
    dict set chosen $pin_name [list $arrival $length $chained]
    puts [format "round %d: %s below %s (%.1f ps, %.0f um%s): target %.1f ps, estimate %.1f ps" $round $pin_name \
      [$net getName] $arrival $length [expr {$chained ? ", through a repeater" : ""}] $target $estimate]
  }
  estimate_parasitics -placement
  set missed 0
  set open_taps {}
  dict for {pin_name tap_entry} $taps {
    lassign $tap_entry tap target x y wire reach
    lassign [dict get $chosen $pin_name] arrival length chained
    set measured [clock_arrival $pin_name]
    puts [format "round %d: %s at %.1f ps, target %.1f ps" $round $pin_name $measured $target]
    if {abs($measured - $target) > 15} {
      incr missed
      lappend open_taps $pin_name
      set stages [expr {$chained ? 2 : 1}]
      set span [expr {$length / $stages}]
      set wire [expr {max(0.0002, ($measured - $arrival - 20.0 * $stages) / max($stages * $span * $span, 100.0))}]
      dict set taps $pin_name [list $tap $target $x $y $wire $reach]
    }
  }
  if {$missed == 0} {
    break
  }
}
detailed_placement
