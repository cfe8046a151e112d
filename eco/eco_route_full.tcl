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
set listing [open $out/eco_route_$round.txt]
foreach name [split [string trim [read $listing]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in $::env(IN_ODB)"
  }
  dict set routed $name $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $listing
puts "eco: round $round, whole database, [dict size $routed] nets to route"
global_route -end_incremental -allow_congestion -congestion_report_file $out/eco_congestion_$round.rpt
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
