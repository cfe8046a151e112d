set level $::env(LEVEL)
set out $::env(OUT)
set round $::env(ROUND)
source flow/levels/$level.tcl

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

set routed {}
set listing [open $out/eco_route_$round.txt]
foreach name [split [string trim [read $listing]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in $::env(IN_DEF)"
  }
  dict set routed $name $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $listing

# HELD NETS
# The router sees only the nets to route. Every other net is held for the run as special wiring, a copy of its
# own wire, and gets its wire back unchanged afterwards. Given the whole routed database, the router reported
# 180 spacing markers on unchanged M1 and M2 wiring in its first pass, and then stopped on a pin without
# access.

# The wire paths leave out the router's patches, which only the DEF gives, so they are read from it
set patches {}
set def [open $::env(IN_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {^\s*- (\S+)} $line -> name]} {
    set net_name $name
  } elseif {$in_nets && [regexp {(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
      $line -> layer x y dx1 dy1 dx2 dy2]} {
    dict lappend patches $net_name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
}
close $def

set tech [[ord::get_db] getTech]
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $routed [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
puts "eco: round $round, [llength $held] nets held, [dict size $routed] to route"

# ROUTING
# A database read from LEF and DEF carries no routing layers, and without them a round once put a lane's net on M7
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
global_route -congestion_report_file $out/eco_congestion_$round.rpt -verbose
set iterations {}
if {[info exists route_iterations]} {
  set iterations [list -droute_end_iter $route_iterations]
}
detailed_route {*}$iterations -output_drc $out/eco_route_drc.rpt -verbose 1
check_antennas -report_file $out/eco_antenna.rpt

foreach item $held {
  lassign $item net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
foreach net [dict values $routed] {
  if {[$net getWire] eq "NULL"} {
    error "eco: [$net getName] has no wire after routing"
  }
}
write_def $out/eco_round_$round.def
write_db $out/eco_round_$round.odb
