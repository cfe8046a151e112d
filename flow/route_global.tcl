set level $::env(LEVEL)
set out $::env(OUT)
source flow/levels/$level.tcl

read_db $out/4_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The router stops on any overflow, and the congestion report then holds the tiles
if {![info exists route_adjustment]} {
  set route_adjustment 0.25
}
set_global_routing_layer_adjustment M2-$max_layer $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $out/5_congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
# A level routes again in full after each repair, which takes seconds on a partition, where the incremental
# router spent over ten minutes in maze routing on the few nets that repair had changed. The top reroutes only
# the changed nets, because its full route after repair sent the engine's input nets on detours of over 1 ns.
if {![info exists repair_route]} {
  set repair_route full
}
proc route_after_repair {report} {
  global repair_route
  if {$repair_route eq "incremental"} {
    global_route -end_incremental -congestion_report_file $report
  } else {
    global_route -congestion_iterations 50 -congestion_report_file $report -verbose
  }
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "before repair, corner %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -scenes ss \
  -fields {slew capacitance fanout} -digits 1 > $out/5_global_setup_routed.rpt
if {$repair_route eq "incremental"} {
  global_route -start_incremental
}
# Slew and load are repaired to 80% of their limits, because extraction read 370 ps on a select net of the
# lane that the global-route estimate had under the 320 ps limit
repair_design_static -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_passes $repair_passes
if {$repair_route eq "incremental"} {
  detailed_placement
  route_after_repair $out/5_congestion_setup.rpt
}

# Only real hold misses are repaired here, since the margin was added with the tree. The rows under the
# macros are full of the port hold buffers, and each new cell there pushed others up to 31 um away.
# The new routes move the macro pins' hold by several ps, so repair and routing repeat up to three times.
if {![info exists hold_rounds]} {
  set hold_rounds 3
}
for {set round 1} {$round <= $hold_rounds} {incr round} {
  if {$repair_route eq "incremental"} {
    global_route -start_incremental
  }
  repair_timing -hold -max_buffer_percent 20
  detailed_placement
  route_after_repair $out/5_congestion_repair.rpt
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "hold round %d: %.1f ps" $round $hold_slack]
  if {$hold_slack >= 0} {
    break
  }
}
# Without hold rounds, the design is still routed again after the setup and slew repair
if {$hold_rounds == 0 && $repair_route ne "incremental"} {
  detailed_placement
  route_after_repair $out/5_congestion_repair.rpt
}

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -scenes ss \
  -fields {slew capacitance fanout} -digits 1 > $out/5_global_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -scenes ff \
  -fields {slew capacitance fanout} -digits 1 > $out/5_global_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/5_global_electrical.rpt
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "corner %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_tns -digits 1
report_design_area

write_db $out/5_global.odb

