set out $::env(OUT)
set round $::env(ROUND)
read_db $out/eco_round_$round.odb
set block [ord::get_db_block]

set routed {}
set listing [open $out/eco_route_$round.txt]
foreach name [split [string trim [read $listing]] "\n"] {
  dict set routed $name [$block findNet $name]
}
close $listing

# The check covers the cells that the routed nets join, with a margin for detours
set x0 {}
foreach net [dict values $routed] {
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin 2000
drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -output_file $out/eco_check_$round.rpt

# MARKERS ON ROUTED NETS
# A marker that pairs a routed net with a held one names a net to route again in the next round. Markers
# between held nets alone were in the base already.
set markers 0
set partners {}
set report [open $out/eco_check_$round.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {srcs:(.*)} $line -> sources]} {
    continue
  }
  set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
  set ours 0
  foreach name $names {
    if {[dict exists $routed $name]} {
      set ours 1
    }
  }
  if {!$ours} {
    continue
  }
  incr markers
  foreach name $names {
    set net [$block findNet $name]
    if {![dict exists $routed $name] && $net ne "NULL" && ![$net isSpecial]} {
      dict set partners $name 1
    }
  }
}
close $report
set listing [open $out/eco_partners_$round.txt w]
puts $listing "markers $markers"
foreach name [dict keys $partners] {
  puts $listing $name
}
close $listing
puts "eco: round $round, $markers markers on routed nets, [dict size $partners] held nets beside them"
