set level $::env(LEVEL)
set out $::env(OUT)
source flow/levels/$level.tcl

read_db $out/3_place_detail.odb
source flow/corners.tcl
source flow/timing_setup.tcl
set block [ord::get_db_block]

# PORT BUFFERS
# Every signal port but the clocks gets a buffer of its own, so that the outside load stays off the logic and
# the inside load off the port, even where the port meets a single cell. The tree and repair below size and
# legalize them.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] \
  core_x0 core_y0 core_x1 core_y1
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk pix_clk} || [llength [$net getITerms]] == 0} {
    continue
  }
  set name [$bterm getName]
  # Brackets inside a name do not survive the netlist and SPEF round trip, so bus bits become plain suffixes
  set plain [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$plain"]
  set inner [odb::dbNet_create $block "${plain}_inner"]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $inner
  }
  # The port keeps the net of its own name, since the netlist merges a port with the net so called
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, $core_x0), $core_x1 - [$port_buffer getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, $core_y0), $core_y1 - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # Repair must not hang a second load on the port's own net
  $net setDoNotTouch 1
  puts "port buffer on $name"
}
detailed_placement

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well apart from the registers that they
# exchange data with. Each macro clock pin gets a buffer at the pin instead, fed from the root, which the builder
# balances against the registers like a clock gate. The buffer is sized from BUFx4 to BUFx12f after the tree, so
# that every macro comes out early, since the leaf balance below can only add delay.
# A level with taps by arrival takes the macros' and the partitions' clock pins off the root instead, and hangs
# them on the tree after the leaf balance where its arrival suits each one.
set root_net [[$block findBTerm core_clk] getNet]
if {![info exists clock_taps]} {
  set clock_taps branch
}
set tapped $macros
if {$clock_taps eq "arrival" && [info exists partitions]} {
  lappend tapped {*}$partitions
}
set macro_clocks {}
foreach term [$root_net getITerms] {
  if {[[[$term getInst] getMaster] getName] in $tapped} {
    lappend macro_clocks [list [$term getInst] [[$term getMTerm] getName]]
  }
}
set branch_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set branches {}
foreach entry $macro_clocks {
  lassign $entry inst pin
  set term [$inst findITerm $pin]
  $term disconnect
  if {$clock_taps eq "branch"} {
    set branch [odb::dbInst_create $block $branch_master "clock_branch_[$inst getId]_$pin"]
    set branch_net [odb::dbNet_create $block "clock_branch_[$inst getId]_${pin}_net"]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $root_net
    [$branch findITerm Y] connect $branch_net
    $term connect $branch_net
    lassign [$term getAvgXY] found x y
    $branch setLocation $x $y
    $branch setPlacementStatus PLACED
    lappend branches $branch
  }
}
puts "macro clock pins: [llength $macro_clocks], [llength $branches] of them on a branch of their own"

# CLOCK TREE
# Clock nets are routed on M4 to M6, so the tree is built with M5 wire in place of the platform's average.
# Leaf clusters stay within 20 um, because at 30 um ten clock pins of the lane reached 64 ps at the typical
# corner against a limit of 60.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -dont_use_dummy_load
foreach branch $branches {
  $branch swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
}

# LEAF BALANCE
# The builder matches the mean latency of each gated branch to the free tree's, but the leaves inside a branch
# spread by up to 65 ps at SS in the engine. Each leaf that is early by more than half a buffer gets a chain
# of buffers ahead of its sinks, so that every leaf ends near the latest register leaf. A level with taps by
# arrival is left out, because in a trial at the top its taps then clocked a line buffer 111 ps before the
# registers and the skew at SS rose from 98 to 166 ps.
proc leaf_arrival {terms} {
  set total 0.0
  foreach term $terms {
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $terms]}]
}

proc chain_length {group} {
  global chains
  return [expr {[dict exists $chains $group] ? [llength [dict get $chains $group]] : 0}]
}

proc sink_centre {terms} {
  set x 0
  set y 0
  foreach term $terms {
    lassign [$term getAvgXY] found term_x term_y
    incr x $term_x
    incr y $term_y
  }
  return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}

# A chain stands at the centre of its sinks, and grows or shrinks at its head
proc set_chain {group length} {
  global block pad_master groups group_nets chains
  set terms [dict get $groups $group]
  set leaf [$block findNet [dict get $group_nets $group]]
  set pads [expr {[dict exists $chains $group] ? [dict get $chains $group] : {}}]
  while {[llength $pads] > $length} {
    set head [lindex $pads 0]
    set head_net [[$head findITerm Y] getNet]
    foreach term [$head_net getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $leaf
      }
    }
    odb::dbInst_destroy $head
    odb::dbNet_destroy $head_net
    set pads [lrange $pads 1 end]
  }
  lassign [sink_centre $terms] x y
  while {[llength $pads] < $length} {
    set name "clock_pad_[incr ::pad_count]"
    set pad [odb::dbInst_create $block $pad_master $name]
    set pad_net [odb::dbNet_create $block "${name}_net"]
    $pad_net setSigType CLOCK
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm Y] connect $pad_net
    if {[llength $pads] == 0} {
      foreach term $terms {
        $term disconnect
        $term connect $pad_net
      }
    } else {
      set old_input [[lindex $pads 0] findITerm A]
      $old_input disconnect
      $old_input connect $pad_net
    }
    [$pad findITerm A] connect $leaf
    set pads [linsert $pads 0 $pad]
  }
  dict set chains $group $pads
}

if {$clock_taps eq "branch"} {
  # The stage gates' branch nets run over 100 um, and routing after the hold repair moved single leaves by 30 to
  # 40 ps, so clock wires get a buffer every 60 um before the leaves are balanced
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 60
  detailed_placement

  # Arrivals are read on a global route with the partitions' layer adjustment, which put every leaf of the engine
  # within 10 ps of the routed extraction. The placement estimate missed some leaves by up to 35 ps.
  set_propagated_clock [all_clocks]
  set_global_routing_layer_adjustment M2-$max_layer 0.25
  set pad_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

  # Sinks by leaf net, gated branches included
  set leaf_sinks {}
  set frontier [list $root_net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {![$term isInputSignal]} {
          continue
        } elseif {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } else {
          dict lappend leaf_sinks [$net getName] $term
        }
      }
    }
    set frontier $next
  }

  # A few leaves spread over up to 44 um of full rows, where legalization keeps their buffer or a chain far from
  # some of the registers, which then read up to 117 ps of clock slew at TT on a global route. A leaf wider than
  # 25 um is balanced as two halves, and a group whose driver stands over 10 um from its centre gets at least
  # one buffer.
  set groups {}
  set group_nets {}
  set far_groups {}
  set dbu [$block getDbUnitsPerMicron]
  dict for {leaf_name terms} $leaf_sinks {
    set points [lmap term $terms {list $term {*}[lrange [$term getAvgXY] 1 2]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set halves [list $terms]
    if {$width + $height > 25 * $dbu && [llength $terms] >= 4} {
      set axis [expr {$width > $height ? 1 : 2}]
      set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
      set middle [expr {[llength $sorted] / 2}]
      set halves [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
    }
    foreach term [[$block findNet $leaf_name] getITerms] {
      if {[$term isOutputSignal]} {
        lassign [$term getAvgXY] found driver_x driver_y
      }
    }
    set index 0
    foreach half $halves {
      set group "$leaf_name:[incr index]"
      dict set groups $group $half
      dict set group_nets $group $leaf_name
      lassign [sink_centre $half] x y
      if {abs($driver_x - $x) + abs($driver_y - $y) > 10 * $dbu} {
        lappend far_groups $group
      }
    }
  }
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing

  set first {}
  dict for {group terms} $groups {
    dict set first $group [leaf_arrival $terms]
  }
  set register_groups [lmap {group terms} $groups {
    expr {[[[[lindex $terms 0] getInst] getMaster] getName] in $macros ? [continue] : $group}
  }]
  puts [format "clock leaves: %d in %d groups, arrival %.1f to %.1f ps at SS" [dict size $leaf_sinks] \
    [dict size $groups] [tcl::mathfunc::min {*}[dict values $first]] [tcl::mathfunc::max {*}[dict values $first]]]

  # The first round assumes 18 ps a buffer at SS, and the later ones the mean that it measured. Legalization
  # moves a few leaves, so each round aims again at half a buffer below the latest register leaf without a chain.
  set step 18.0
  set target 0.0
  set chains {}
  set pad_count 0
  set arrivals $first
  for {set round 1} {$round <= 3} {incr round} {
    set latest [tcl::mathfunc::max 0.0 {*}[lmap group $register_groups {
      expr {[chain_length $group] > 0 ? [continue] : [dict get $arrivals $group]}
    }]]
    set target [expr {max($target, $latest - $step / 2)}]
    global_route -start_incremental
    dict for {group arrival} $arrivals {
      set least [expr {$group in $far_groups ? 1 : 0}]
      set length [expr {max($least, [chain_length $group] + round(($target - $arrival) / $step))}]
      if {$length != [chain_length $group]} {
        set_chain $group $length
      }
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    set gain 0.0
    set padded 0
    dict for {group terms} $groups {
      dict set arrivals $group [leaf_arrival $terms]
      set length [chain_length $group]
      if {$length > 0} {
        set gain [expr {$gain + ([dict get $arrivals $group] - [dict get $first $group]) / $length}]
        incr padded
      }
    }
    puts [format "round %d: target %.1f ps, %d buffers on %d groups, arrival %.1f to %.1f ps at SS" $round $target \
      [tcl::mathop::+ 0 {*}[lmap group [dict keys $groups] {chain_length $group}]] $padded \
      [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
    if {$round == 1 && $padded > 0} {
      set step [expr {$gain / $padded}]
    }
  }
}

if {$clock_taps eq "arrival"} {
  source flow/clock_taps.tcl
}

# PORT BUDGETS ON THE TREE
# The SDC is read again with the tree built, so that port delays count from the mean register arrival
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# CLOCK REPORTS
estimate_parasitics -placement
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
report_clock_latency -clocks core_clk -digits 1 > $out/4_cts_latency.rpt

# TIMING REPAIR
repair_design_static
repair_timing -setup -repair_tns 100 -max_passes $repair_passes
# Hold gets 10 ps beyond the SDC, since the flat timing of the top reads a few ps less inside a partition.
# The kit's delay cells stay barred, because freed they took 100 to 150 ps at SS and cost 60 ps of setup.
if {![info exists hold_buffer_percent]} {
  set hold_buffer_percent 20
}
repair_timing -hold -hold_margin 10 -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -scenes ss \
  -fields {slew capacitance fanout} -digits 1 > $out/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -scenes ff \
  -fields {slew capacitance fanout} -digits 1 > $out/4_cts_hold.rpt
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "corner %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_tns -digits 1
report_design_area

write_db $out/4_cts.odb
