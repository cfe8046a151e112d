# ONE ROUTING ROUND ON THE WHOLE DATABASE
# The touched nets lose their wires and are routed again by the incremental global route and the detailed
# router, which sees every other net's wiring as it is and may move it, as in the flow's repair stage
# (flow/route_eco.tcl). On the top, rounds with the other nets held as special wiring left 12 to 19 corner
# spacing markers against held wires in each of three rounds, and new ones as held nets joined.
set level $::env(LEVEL)
set out $::env(OUT)
set round $::env(ROUND)
source flow/levels/$level.tcl

# DRT-1231 (a pin without access point) once stopped the router in a later pass, and the route then started
# again in the same session, where the router keeps its view of the design: every such route stalled at
# hundreds of markers (227 and 287 on this ECO, 1,364 in top 10's first repair round), while every route that
# a session began from a written database ended at 0. So on DRT-1231 the named pins' nets lose their wires,
# the database is written as eco_retry_ROUND.odb, and the session exits with code 3. eco/eco_route.tcl then
# starts a session with RETRY_ODB set, which reads that database and only routes (at most three times).
proc route_or_retry {block log args} {
  global out round
  utl::teeFileBegin $log
  set failed [catch {detailed_route {*}$args} err]
  utl::teeFileEnd
  if {!$failed} {
    return
  }
  if {![string match *DRT-1231* $err]} {
    error "eco: detailed route stopped: $err"
  }
  set f [open $log]
  set text [read $f]
  close $f
  set opened 0
  foreach {line pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $pin, whose instance is not in the database"
    }
    set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "eco: DRT-1231 names $pin, which has no net"
    }
    set net [$term getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: DRT-1231 at $pin: the wire of [$net getName] is removed, and the route goes on in a new session"
    incr opened
  }
  if {$opened == 0} {
    error "eco: DRT-1231 without a pin in $log"
  }
  write_db $out/eco_retry_$round.odb
  exit 3
}

set iterations {}
if {[info exists route_iterations]} {
  set iterations [list -droute_end_iter $route_iterations]
}
if {[info exists ::env(RETRY_ODB)]} {
  read_db $::env(RETRY_ODB)
  set block [ord::get_db_block]
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  set routed {}
  set listing [open $out/eco_route_$round.txt]
  foreach name [split [string trim [read $listing]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name in $::env(RETRY_ODB)"
    }
    dict set routed $name $net
  }
  close $listing
  puts "eco: round $round, a new session on $::env(RETRY_ODB)"
  route_or_retry $block $out/eco_droute_${round}_retry.log {*}$iterations -output_drc $out/eco_route_drc.rpt -verbose 1
} else {
  read_db $::env(IN_ODB)
  set block [ord::get_db_block]
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
  global_route -start_incremental
  set routed {}
  # The incremental global route only routes nets that change in its own session, and the stage made its
  # changes in a session before this one: on top 9 the ECO's 52 new nets had no guide after the round's global
  # route, and 216 pins of the touched nets lay outside every guide of their net. Each touched net is therefore
  # made again here, under its own name, type and routing rule and on the same pins, which the global route sees
  # as a new net: a trial on top 9's ECO database then left no such pin.
  set listing [open $out/eco_route_$round.txt]
  foreach name [split [string trim [read $listing]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name in $::env(IN_ODB)"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # A port's net keeps its object, since the port would go with it, and its guides: the ECO moved none of its
    # pins, as the guide check below confirms
    if {[llength [$net getBTerms]] > 0} {
      dict set routed $name $net
      continue
    }
    set terms [$net getITerms]
    set type [$net getSigType]
    set rule [$net getNonDefaultRule]
    set untouched [$net isDoNotTouch]
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    foreach term $terms {
      $term connect $net
    }
    $net setDoNotTouch $untouched
    dict set routed $name $net
  }
  close $listing
  puts "eco: round $round, whole database, [dict size $routed] nets to route"
  global_route -end_incremental -allow_congestion -congestion_report_file $out/eco_congestion_$round.rpt
  # A pin outside its net's guides is checked before the detailed route, which would otherwise leave it open
  foreach net [dict values $routed] {
    foreach term [$net getITerms] {
      set box [[$term getInst] getBBox]
      set covered 0
      foreach guide [$net getGuides] {
        set area [$guide getBox]
        if {[$area xMin] <= [$box xMax] && [$area xMax] >= [$box xMin] && [$area yMin] <= [$box yMax]
            && [$area yMax] >= [$box yMin]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        error "eco: pin [[$term getInst] getName]/[[$term getMTerm] getName] of [$net getName] lies outside its guides"
      }
    }
  }
  route_or_retry $block $out/eco_droute_$round.log {*}$iterations -output_drc $out/eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $out/eco_antenna.rpt
foreach net [dict values $routed] {
  if {[$net getWire] eq "NULL"} {
    error "eco: [$net getName] has no wire after routing"
  }
}
write_def $out/eco_round_$round.def
write_db $out/eco_round_$round.odb
