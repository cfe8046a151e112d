set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/levels/$level.tcl

read_db $out/5_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A net named like an instance reads back from SPEF as that instance's pins, which the tree's macro buffers did
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# EXTRACTED TIMING
# Detailed routing moves hold and slew by several ps from the global-route estimate, so the last misses are
# repaired here on extracted parasitics, as sign-off reads them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/5_route.spef
}
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "routed, corner %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_check_types -max_slew -max_capacitance -violators

# REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
if {![info exists eco_repair] || $eco_repair} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100 -max_passes $repair_passes
  # Hold keeps 8 ps beyond the SDC, because flat timing of the top read hold inside a block a few ps worse
  repair_timing -hold -hold_margin 8 -max_buffer_percent 5
  detailed_placement
}

# Every signal wire is taken off and the design routed again on the updated guides. The router, given the
# old wires with only the changed nets open, reported over 200,000 markers in its first pass.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
puts "eco: $changed cells added, moved or resized"
global_route -end_incremental -allow_congestion -congestion_report_file $out/5_eco_congestion.rpt
if {$changed > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # DETAILED ROUTE
  detailed_route -output_drc $out/5_eco_drc.rpt -verbose 1
}
write_db $out/5_eco.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/5_eco.spef
}
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "corner %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/5_eco_electrical.rpt
report_design_area
