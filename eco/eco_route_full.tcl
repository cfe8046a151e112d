# ONE ROUTING ROUND ON THE WHOLE DATABASE
# The touched nets lose their wires and are routed again by the incremental global route and the detailed
# router, which sees every other net's wiring as it is and may move it, as in the flow's repair stage
# (flow/route_eco.tcl). On the top, rounds with the other nets held as special wiring left 12 to 19 corner
# spacing markers against held wires in each of three rounds, and new ones as held nets joined.
set level $::env(LEVEL)
set out $::env(OUT)
set round $::env(ROUND)
source flow/levels/$level.tcl
source flow/eco_droute.tcl

read_db $::env(IN_ODB)
set block [ord::get_db_block]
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
set iterations {}
if {[info exists route_iterations]} {
  set iterations [list -droute_end_iter $route_iterations]
}
detailed_route_eco $block $out/eco_droute_$round.log {*}$iterations -output_drc $out/eco_route_drc.rpt -verbose 1
check_antennas -report_file $out/eco_antenna.rpt
foreach net [dict values $routed] {
  if {[$net getWire] eq "NULL"} {
    error "eco: [$net getName] has no wire after routing"
  }
}
write_def $out/eco_round_$round.def
write_db $out/eco_round_$round.odb
