set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/levels/$level.tcl
source eco/partition_views.tcl

# ROUTING ROUNDS
# A held net that one of the router's markers pairs with a routed net is routed again with them in the next
# round. The router does not hold its new wires to the corner spacing of M3 against held wiring, so where the
# level allows (ROUTE_CHECK 1) its check also runs over the routed nets after each round, and a held net that a
# new marker pairs with one of them joins too. A marker is new if the same check on the base database does not
# show it. Every round and check is a session of its own, because the router keeps its view of the design from
# one run to the next in a session, in which the nets held before are still special.
# A round's session that meets DRT-1231 exits with code 3 and is followed by a new one (eco/eco_route_full.tcl)
proc session {script log} {
  if {[catch {exec openroad -no_init -exit -threads $::env(THREADS) $script > $log 2>@1} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      return [lindex $code 2]
    }
    error $message
  }
  return 0
}

set routed [split [string trim [read [open $out/eco_touched.txt]]] "\n"]
set ::env(IN_DEF) $out/eco_placed.def
set ::env(IN_ODB) $out/eco_placed.odb
if {$::env(ROUTE_CHECK)} {
  set ::env(ROUND) base
  set ::env(CHECK_ODB) $::env(BASE_ODB)
  exec openroad -no_init -exit -threads $::env(THREADS) eco/eco_check.tcl > $out/eco_check_base.log 2>@1
}
for {set round 1} {1} {incr round} {
  set ::env(ROUND) $round
  set listing [open $out/eco_route_$round.txt w]
  puts $listing [join $routed "\n"]
  close $listing
  # A level that routes in full (ROUTE_FULL 1) has the router work on the whole database, every net as it is,
  # with only the touched nets' wires removed, as the repair stage does: held wiring then counts for spacing
  set script [expr {[info exists ::env(ROUTE_FULL)] && $::env(ROUTE_FULL) ? "eco/eco_route_full.tcl" : "eco/eco_route_round.tcl"}]
  set status [session $script $out/eco_route_$round.log]
  for {set retry 1} {$status == 3 && $retry <= 3} {incr retry} {
    set ::env(RETRY_ODB) $out/eco_retry_$round.odb
    set status [session $script $out/eco_route_${round}_retry_$retry.log]
    unset ::env(RETRY_ODB)
  }
  if {$status != 0} {
    error "eco: round $round ended with exit code $status, see $out/eco_route_$round*.log"
  }
  file copy -force $out/eco_route_drc.rpt $out/eco_route_drc_$round.rpt

  set markers 0
  set partners {}
  set report [open $out/eco_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {![regexp {srcs:(.*)} $line -> sources]} {
      continue
    }
    set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    if {[llength [lmap name $names {expr {$name in $routed ? $name : [continue]}}]] == 0} {
      continue
    }
    incr markers
    foreach name $names {
      if {$name ni $routed && $name ni {VDD VSS}} {
        dict set partners $name 1
      }
    }
  }
  close $report
  set partners [dict keys $partners]

  if {$::env(ROUTE_CHECK)} {
    set ::env(CHECK_ODB) $out/eco_round_$round.odb
    exec openroad -no_init -exit -threads $::env(THREADS) eco/eco_check.tcl > $out/eco_check_$round.log 2>@1
    set listing [split [string trim [read [open $out/eco_partners_$round.txt]]] "\n"]
    incr markers [lindex [lindex $listing 0] 1]
    set partners [lsort -unique [concat $partners [lrange $listing 1 end]]]
  }
  puts "eco: round $round routed [llength $routed] nets, $markers markers on them, [llength $partners] held nets beside them"
  if {$markers == 0} {
    break
  }
  if {[llength $partners] == 0 || $round == 6} {
    error "eco: $markers markers on the routed nets after round $round, see $out/eco_route_drc_$round.rpt"
  }
  set routed [concat $routed $partners]
  set ::env(IN_DEF) $out/eco_round_$round.def
  set ::env(IN_ODB) $out/eco_round_$round.odb
}
set listing [open $out/eco_routed.txt w]
puts $listing [join $routed "\n"]
close $listing

read_db $out/eco_round_$round.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# FILL AND DATABASE
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
set eco_pins [get_pins -of_objects [get_cells eco_*]]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "corner %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  report_checks -path_delay max -through $eco_pins -format full_clock_expanded -scenes $corner \
    -fields {slew capacitance fanout} -digits 1 > $out/eco_setup_$corner.rpt
  report_checks -path_delay min -through $eco_pins -format full_clock_expanded -scenes $corner \
    -fields {slew capacitance fanout} -digits 1 > $out/eco_hold_$corner.rpt
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_electrical.rpt
report_design_area
