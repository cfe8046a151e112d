set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/levels/$level.tcl
file mkdir $out

read_db $::env(BASE_ODB)
source flow/corners.tcl
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# START STATE
# Fill goes, and comes back once the new cells are placed
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# NETLIST PATCH
source $::env(PATCH)
set touched {}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}
set dead {}
foreach item $eco_redriven {
  lassign $item net_name inst_name pin_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL" || [[$inst findITerm $pin_name] getNet] ne $net} {
    error "eco: $inst_name/$pin_name does not drive $net_name in the base database"
  }
  [$inst findITerm $pin_name] disconnect
  dict set touched $net_name $net
  lappend dead $inst
}
foreach item $eco_connections {
  lassign $item inst_name pin_name net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  [[$block findInst $inst_name] findITerm $pin_name] connect $net
  dict set touched $net_name $net
}

# Cells whose outputs no longer reach a load go, and then the drivers that only they loaded
proc has_load {net driver} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term getInst] ne $driver && [$term isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $dead] > 0} {
  set inst [lindex $dead 0]
  set dead [lrange $dead 1 end]
  if {[$inst getName] in [dict keys $removed]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    continue
  }
  set live 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [has_load [$term getNet] $inst]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend inputs $net
    }
  }
  dict set removed [$inst getName] [$master getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
      continue
    }
    dict set touched [$net getName] $net
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && ![has_load $net [$term getInst]]} {
        lappend dead [$term getInst]
      }
    }
  }
}
dict for {name master} $removed {
  puts "eco: removed $name ($master)"
}

# PLACEMENT
# A new cell starts at the centre of the placed cells it connects to, and is then legalized into free sites
# while every other cell is locked in place.
set unplaced $new_insts
while {[llength $unplaced] > 0} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          set box [$neighbour getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco: [llength $waiting] new cells connect to nothing placed"
  }
  set unplaced $waiting
}

proc lock_old_cells {new_insts} {
  set status {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $new_insts} {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $status
}

proc unlock_old_cells {status} {
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
}

set status [lock_old_cells $new_insts]
detailed_placement
unlock_old_cells $status

# REPAIR OF THE NEW LOGIC
# Only new cells may be sized or buffered, so every cell and net of the base is held. Slack is judged after
# routing, on extracted parasitics, because placement estimates on a routed database are far from them.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {$inst ni $new_insts} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
repair_design
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && $inst ni $new_insts} {
    lappend new_insts $inst
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set status [lock_old_cells $new_insts]
detailed_placement
unlock_old_cells $status

# Every net of a new cell is routed again, besides the redriven nets and those that lost a load
foreach inst $new_insts {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco: [llength $new_insts] cells added, [dict size $removed] removed, $moved moved"

# PATCHED DATABASE
# Routing runs in a session of its own that reads this DEF, because the router, run on the base database,
# crashed while it wrote its pin access points over those stored there.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $out/eco_placed.def
set listing [open $out/eco_touched.txt w]
foreach name [dict keys $touched] {
  puts $listing $name
}
close $listing
puts "eco: [dict size $touched] nets to route again"

# CHANGE RECORD
set record [open $out/eco_changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $before $name]} {
    puts $record "added $name [[$inst getMaster] getName]"
  } elseif {[lindex [dict get $before $name] 0] ne [$inst getLocation]} {
    puts $record "moved $name"
  } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    puts $record "resized $name [lindex [dict get $before $name] 1] [[$inst getMaster] getName]"
  }
}
dict for {name master} $removed {
  puts $record "removed $name $master"
}
close $record
