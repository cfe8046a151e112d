set level $::env(LEVEL)
set out $::env(OUT)
source flow/levels/$level.tcl

read_db $out/5_global.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# Detailed routing starts only from timing within reach of what it usually gains
estimate_parasitics -global_routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "route gate: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {![info exists hold_gate]} {
  set hold_gate 0
}
if {![info exists setup_gate]} {
  set setup_gate -25
}
if {$setup_slack < $setup_gate || $hold_slack < $hold_gate} {
  error "timing at global route is too far from closure for detailed routing"
}

# DETAILED ROUTE
set iterations {}
if {[info exists route_iterations]} {
  set iterations [list -droute_end_iter $route_iterations]
}
detailed_route {*}$iterations \
  -output_drc $out/5_route_drc.rpt -output_maze $out/5_route_maze.log -drc_report_iter_step 5 -verbose 1

# The kit's technology LEF has no antenna rules, so this only confirms that nothing is found
check_antennas -report_file $out/5_route_antenna.rpt

write_db $out/5_route.odb
