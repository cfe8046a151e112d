set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/levels/$level.tcl

# A level may repair in several rounds (eco_rounds), each a session of its own that starts from the last
# round's database and extracted parasitics; make names each round's input and output
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_route"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_eco"}]
read_db $out/$from.odb
set corners {ss tt ff}
source flow/corners.tcl
set ::clock_tree_built 1
source flow/timing_setup.tcl
source flow/clock_leaves.tcl
source flow/eco_droute.tcl
source flow/slew_sizing.tcl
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
# repaired here on extracted parasitics, as sign-off reads them. They come from a session of their own,
# because extraction here would drop the router's patches from every wire that is not routed again.
foreach corner $corners {
  read_spef -corner $corner $out/$from.spef
}
foreach corner $corners {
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
set leaf_nets [reassign_far_clock_sinks $block]
if {![info exists eco_repair] || $eco_repair} {
  repair_design_static -slew_margin 10 -cap_margin 10
  # 320 ps is the slow libraries' max_transition, which sign-off judges at SS
  size_up_slew_drivers $block 320 10
  repair_timing -setup -repair_tns 100 -max_passes $repair_passes
  # Hold keeps 8 ps beyond the SDC, because flat timing of the top read hold inside a block a few ps worse
  repair_timing -hold -hold_margin 8 -max_buffer_percent 5

  # A level may legalize the new and resized cells with free sites beside them (repair_padding), so that no
  # routed cell gets a new neighbour whose pins can take its pins' access points
  if {[info exists repair_padding]} {
    set padded 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
        dpl::set_padding_inst $inst $repair_padding $repair_padding
        incr padded
      }
    }
    puts "eco: $padded new or resized cells legalized with $repair_padding free sites on each side"
  }
  detailed_placement
}

# Only the nets of cells that were added, moved or resized are routed again, since a full reroute takes 35
# minutes on the lane and about 80 on the top. The partitions were once routed again in full (eco_route all),
# because the router reported over 200,000 markers in its first pass. Extraction in the same session had
# then stripped every wire of its patches, which we take to be the cause.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added, moved or resized"
if {![info exists eco_route]} {
  set eco_route changed
}
set open_nets {}
if {$eco_route eq "changed"} {
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set open_nets [$net getName] $net
      }
    }
  }
  foreach net [concat $leaf_nets [abutting_nets $block $changed]] {
    dict set open_nets [$net getName] $net
  }
} elseif {[llength $changed] > 0 || [llength $leaf_nets] > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set open_nets [$net getName] $net
    }
  }
}
foreach net [dict values $open_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $open_nets] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $out/${to}_congestion.rpt
if {[dict size $open_nets] > 0} {

  # DETAILED ROUTE
  set iterations {}
  if {[info exists route_iterations]} {
    set iterations [list -droute_end_iter $route_iterations]
  }
  detailed_route_eco $block $out/${to}_droute.log {*}$iterations -output_drc $out/${to}_drc.rpt -verbose 1
}
# Written before extraction, which drops the router's patches
write_db $out/$to.odb

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$to.spef
foreach corner $corners {
  read_spef -corner $corner $out/$to.spef
}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "corner %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${to}_electrical.rpt
report_design_area
