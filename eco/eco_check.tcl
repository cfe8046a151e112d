set out $::env(OUT)
set round $::env(ROUND)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# RULE CHECK IN TILES
# The box is the stage's, around every cell that a touched net joins. The checker reports at most 10,000
# markers of a kind, which a large box can exceed, so it runs in tiles of 10 um.
set handle [open $out/eco_check_box.txt]
lassign [read $handle] x0 y0 x1 y1
close $handle
set tile [expr {10 * [$block getDbUnitsPerMicron]}]
set report [open $out/eco_check_$round.rpt w]
for {set x $x0} {$x < $x1} {incr x $tile} {
  for {set y $y0} {$y < $y1} {incr y $tile} {
    drt::check_drc -box [list $x $y [expr {min($x + $tile, $x1)}] [expr {min($y + $tile, $y1)}]] \
      -output_file $out/eco_check_tile.rpt
    set tile_report [open $out/eco_check_tile.rpt]
    puts -nonewline $report [read $tile_report]
    close $tile_report
  }
}
close $report
file delete $out/eco_check_tile.rpt
if {$round eq "base"} {
  exit
}

# MARKERS ON ROUTED NETS
# A marker that the base database shows too, of the same kind at the same place, was there before the ECO. A
# new marker that pairs a routed net with a held one names a net to route again in the next round.
proc markers {path} {
  set found {}
  set kind ""
  set sources ""
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    regexp {violation type: (.*)} $line -> kind
    regexp {srcs:(.*)} $line -> sources
    if {[regexp {bbox = (.*)} $line -> place]} {
      lappend found [list "$kind $place" $sources]
    }
  }
  close $handle
  return $found
}

# The router leaves some markers on one net alone, and the base passes sign-off with them. A new marker of a kind
# and layer that the base shows on one net alone is therefore not counted. On top 11 three such end-of-line markers
# on a short M3 jog came back at the same place after a route in a new session.
proc alone {marker} {
  lassign $marker place sources
  if {[llength $sources] != 1 || ![string match net:* [lindex $sources 0]]} {
    return ""
  }
  regexp {on Layer (\S+)} $place -> layer
  return "[lindex [split $place "("] 0] $layer"
}

set earlier {}
set base_alone {}
foreach marker [markers $out/eco_check_base.rpt] {
  dict set earlier [lindex $marker 0] 1
  set kind [alone $marker]
  if {$kind ne ""} {
    dict set base_alone $kind 1
  }
}

set routed {}
set listing [open $out/eco_route_$round.txt]
foreach name [split [string trim [read $listing]] "\n"] {
  dict set routed $name 1
}
close $listing

set count 0
set known 0
set like_base 0
set partners {}
set new_markers [open $out/eco_check_${round}_new.rpt w]
foreach marker [markers $out/eco_check_$round.rpt] {
  lassign $marker place sources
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
  if {[dict exists $earlier $place]} {
    incr known
    continue
  }
  set kind [alone $marker]
  if {$kind ne "" && [dict exists $base_alone $kind]} {
    incr like_base
    puts $new_markers "$place: $sources (on one net alone, as in the base)"
    continue
  }
  incr count
  puts $new_markers "$place: $sources"
  foreach name $names {
    set net [$block findNet $name]
    if {![dict exists $routed $name] && $net ne "NULL" && ![$net isSpecial]} {
      dict set partners $name 1
    }
  }
}
close $new_markers
set listing [open $out/eco_partners_$round.txt w]
puts $listing "markers $count"
foreach name [dict keys $partners] {
  puts $listing $name
}
close $listing
puts "eco: round $round, $count new markers on routed nets ($known as in the base, $like_base of a kind that the base\
  shows on one net alone), [dict size $partners] held nets beside them"
