set level $::env(LEVEL)
source flow/levels/$level.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set limit [[$tech findLayer $max_layer] getRoutingLevel]

# FAULT
# A fault run adds one wire segment on the layer above the level's top layer to a signal net, which the check
# below must report
if {[info exists ::env(FAULT_NET)]} {
  set net [$block findNet $::env(FAULT_NET)]
  if {$net eq "NULL"} {
    error "layer check: no net $::env(FAULT_NET)"
  }
  set layer [$tech findRoutingLayer [expr {$limit + 1}]]
  set box [[lindex [$net getITerms] 0] getBBox]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder append $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint [$box xMin] [$box yMin]
  $encoder addPoint [$box xMin] [expr {[$box yMin] + 2000}]
  $encoder end
  puts "layer check: fault wire on [$layer getName] added to [$net getName]"
}

# WIRES ABOVE THE TOP LAYER
# Every shape of every signal net's wire, vias included, is held to the level's top routing layer
set above 0
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $limit} {
        if {$above < 20} {
          puts [format "layer check: %s on %s at %.3f %.3f um" [$net getName] [$layer getName] \
            [expr {[$shape xMin] / 1000.0}] [expr {[$shape yMin] / 1000.0}]]
        }
        incr above
      }
    }
  }
}
if {$above > 0} {
  puts "FAIL layer check: $above wire shapes above $max_layer"
  exit 1
}
puts "PASS layer check: no wire above $max_layer"
