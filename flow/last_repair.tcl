# LAST VIOLATIONS
# A level whose extracted timing still misses after the clock pin stage gets one more round of the repair
# stage, with 10 ps of setup margin for the gap between the repair's estimate and extraction (engine, clean
# build 4: setup +1.3 ps at SS in the clock pin stage's repair, -2.6 ps once routed and extracted, and the
# same at sign-off). Buffer removal stays off, as in the clock pin stage's round (flow/clock_repair.tcl).
# STEP=check only reads the extracted timing and exits with code 5 on a miss, so that a level which meets
# timing keeps its database.
if {[info exists ::env(STEP)] && $::env(STEP) eq "check"} {
  set level $::env(LEVEL)
  set out $::env(OUT)
  source flow/levels/$level.tcl
  read_db $out/5_clock.odb
  set corners {ss tt ff}
  source flow/corners.tcl
  set ::clock_tree_built 1
  source flow/timing_setup.tcl
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  foreach corner $corners {
    read_spef -corner $corner $out/5_clock.spef
  }
  set missed 0
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "last violations, corner %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      set missed 1
    }
  }
  if {$missed} {
    puts "last violations: one more repair round"
    exit 5
  }
  puts "last violations: none, 5_clock is kept"
  exit 0
}

set setup_margin 10
rename repair_timing repair_timing_plain
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffer_removal -setup_margin $::setup_margin
  }
  uplevel 1 [list repair_timing_plain {*}$args]
}
source flow/route_eco.tcl
