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
# exchange data with. Their clock pins come off the root net here and join a register leaf after the tree.
# A level with taps by arrival takes the partitions' clock pins off too, and hangs all of them on the tree
# where its arrival suits each one.
set root_net [[$block findBTerm core_clk] getNet]
if {![info exists clock_taps]} {
  set clock_taps leaf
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
foreach entry $macro_clocks {
  lassign $entry inst pin
  [$inst findITerm $pin] disconnect
}
puts "macro clock pins taken off the root: [llength $macro_clocks]"

# CLOCK TREE
# Clock nets are routed on M4 to M6, so the tree is built with M5 wire in place of the platform's average.
# Leaf clusters stay within 20 um, because at 30 um ten clock pins of the lane reached 64 ps at the typical
# corner against a limit of 60.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
  -balance_levels -repair_clock_nets -dont_use_dummy_load

# Each macro gets a buffer of its own below the nearest leaf buffer that no clock gate drives. A bank's clock
# pin straight on a shared leaf took the engine's clock pin slew to 75 ps at TT, and a buffer beside the leaf
# buffer, on its parent net, clocked the banks 150 ps after the registers.
set seen {}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {[dict exists $seen $leaf]} {
    continue
  }
  dict set seen $leaf 1
  set net $leaf
  set leaf_buffer ""
  while {$net ne $root_net} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    if {$leaf_buffer eq ""} {
      set leaf_buffer $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq $root_net && $leaf_buffer ne ""} {
    lappend leaves $leaf_buffer
  }
}
if {$clock_taps eq "arrival"} {
  source flow/clock_taps.tcl
}
foreach entry [expr {$clock_taps eq "leaf" ? $macro_clocks : {}}] {
  lassign $entry inst pin
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf_buffer $leaves {
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  set twin [odb::dbInst_create $block [$best getMaster] "clock_macro_[$inst getId]_$pin"]
  set twin_net [odb::dbNet_create $block "clock_macro_[$inst getId]_$pin"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$best findITerm Y] getNet]
  [$twin findITerm Y] connect $twin_net
  [$inst findITerm $pin] connect $twin_net
  # It stands at the macro's pin, so that the leaf net carries the long wire and the pin sees a sharp edge
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  puts "[$inst getName]/$pin on [$twin getName], below [$best getName]"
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
