set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/levels/$level.tcl
source eco/partition_views.tcl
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

# The base flow holds the port nets with dont_touch, which also bars a new load on them, so every such flag is
# lifted for the ECO and set again once its cells are placed
set held_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set held_insts [$inst getName] 1
    $inst setDoNotTouch 0
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set held_nets [$net getName] 1
    $net setDoNotTouch 0
  }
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
  if {![string match CORE* [$master getType]] || [$master isSequential]} {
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

# A level may keep new cells PORT_KEEPOUT um from every port pin. On top 9 the top's ECO put 44 of its 53 cells
# into the column of output ports, x 0 to 5 um, and 270 of the 287 markers that its route left lay at x 1 to
# 4 um. Before each legalization, a new cell that starts nearer a port moves in steps of 0.5 um towards the
# die's centre until it is that far from every port; the legalizer, which failed (DPL-0036) with placement
# blockages over the ports, then takes the free sites nearest to where it stands.
proc keep_from_ports {insts} {
  set keepout [expr {[info exists ::env(PORT_KEEPOUT)] ? $::env(PORT_KEEPOUT) : 0}]
  if {$keepout <= 0} {
    return
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set margin [expr {$keepout * $units}]
  set die [$block getDieArea]
  set cx [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set cy [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set ports {}
  foreach bterm [$block getBTerms] {
    # The supply ports' pins are the grid's straps, which cover the die
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    lappend ports [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set moved 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set length [expr {hypot($cx - $x, $cy - $y)}]
    set dx [expr {$length > 0 ? ($cx - $x) / $length * 0.5 * $units : 0}]
    set dy [expr {$length > 0 ? ($cy - $y) / $length * 0.5 * $units : 0}]
    for {set step 0} {$step < 200} {incr step} {
      set near 0
      foreach port $ports {
        lassign $port x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
          set near 1
          break
        }
      }
      if {!$near} {
        break
      }
      set x [expr {$x + $dx}]
      set y [expr {$y + $dy}]
    }
    if {$step == 200} {
      error "eco: [$inst getName] is still within $keepout um of a port 100 um from where it started"
    }
    if {$step > 0} {
      lassign [$inst getLocation] lx ly
      $inst setLocation [expr {int($lx + $step * $dx)}] [expr {int($ly + $step * $dy)}]
      incr moved
    }
  }
  puts "eco: $moved new cells moved to start $keepout um or more from the ports"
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

keep_from_ports $new_insts
set status [lock_old_cells $new_insts]
detailed_placement
unlock_old_cells $status

# NEW REGISTERS
# A new register takes its clock from the nearest leaf buffer that its clock port drives through buffers alone,
# as the resynthesised register hangs on the port with no clock gate. It then joins a chain of its clock
# domain ahead of a flop, preferably one on the same leaf, where it lengthens the chain least.
proc clock_root {net gates} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match BUF* $master_name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$gates && [string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net at the root of the buffer tree that drives a net
proc buffer_root {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco: no root within 50 buffers above [$net getName]"
}

# Loads of a net: its input pins and output ports
proc net_loads {net} {
  set loads 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# The fanout limit of the level's SDC, if it sets one
set max_fanout 1000000
set sdc [open constraints/$level.func.sdc]
if {[regexp {set_max_fanout\s+(\d+)} [read $sdc] -> limit]} {
  set max_fanout $limit
}
close $sdc

proc distance {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# The chain continues at a scan input, at a scan_out port, or behind a buffer on the way to either
proc chain_step {net depth} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SI" && [is_flop [$term getInst]]} {
      return [list flop [$term getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      return [list port $chain]
    }
  }
  if {$depth < 8} {
    foreach term [$net getITerms] {
      set master_name [[[$term getInst] getMaster] getName]
      if {[$term isInputSignal] && [regexp {^(BUF|HB)} $master_name]} {
        set step [chain_step [[[$term getInst] findITerm Y] getNet] [expr {$depth + 1}]]
        if {$step ne ""} {
          return $step
        }
      }
    }
  }
  return ""
}

# A register's name as the netlist prints it, without escapes and the suffix that synthesis gives its type
proc plain_name {inst} {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

# The configuration's [frozen] list names the flop that a new register goes ahead of, so a level that names it
# (SCAN_BEFORE) keeps that place in every build. The nearest place changes with the base's placement and hold
# buffers, and top 10 put the flag ahead of another flop than top 9 did.
set scan_before [expr {[info exists ::env(SCAN_BEFORE)] ? $::env(SCAN_BEFORE) : ""}]

set units [$block getDbUnitsPerMicron]
set scan_record [open $out/eco_scan.txt w]
foreach register $eco_registers {
  lassign $register name clock
  set inst [$block findInst $name]

  set leaf ""
  foreach other [$block getInsts] {
    if {![string match BUF* [[$other getMaster] getName]]} {
      continue
    }
    set net [[$other findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks 0
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "CLK" && [is_flop [$term getInst]]} {
        incr sinks
      }
    }
    if {$sinks == 0 || [clock_root $net 0] ne $clock} {
      continue
    }
    set gap [distance $inst $other]
    if {$leaf eq "" || $gap < $leaf_gap} {
      set leaf $other
      set leaf_gap $gap
    }
  }
  if {$leaf eq ""} {
    error "eco: no leaf buffer of $clock for $name"
  }
  set leaf_net [[$leaf findITerm Y] getNet]
  [$inst findITerm CLK] connect $leaf_net
  dict set touched [$leaf_net getName] $leaf_net
  puts [format "eco: %s on the leaf %s (%s), %.1f um away" $name [$leaf getName] [$leaf_net getName] \
    [expr {double($leaf_gap) / $units}]]

  set best ""
  foreach next [$block getInsts] {
    if {![is_flop $next] || $next eq $inst} {
      continue
    }
    if {$scan_before ne "" && [plain_name $next] ne $scan_before} {
      continue
    }
    set scan_net [[$next findITerm SI] getNet]
    if {$scan_net eq "NULL" || [llength [$scan_net getBTerms]] > 0} {
      continue
    }
    set clock_net [[$next findITerm CLK] getNet]
    if {[clock_root $clock_net 1] ne $clock} {
      continue
    }
    set driver ""
    foreach term [$scan_net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set detour [expr {[distance $driver $inst] + [distance $inst $next] - [distance $driver $next]}]
    set off_leaf [expr {$clock_net ne $leaf_net}]
    if {$best eq "" || $off_leaf < $best_off_leaf || ($off_leaf == $best_off_leaf && $detour < $best_detour)} {
      set best $next
      set best_off_leaf $off_leaf
      set best_detour $detour
      set best_driver $driver
    }
  }
  if {$best eq ""} {
    error "eco: no chain of $clock for $name[expr {$scan_before ne "" ? " at $scan_before" : ""}]"
  }
  set scan_net [[$best findITerm SI] getNet]
  set own_net [[$inst findITerm QN] getNet]
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect $own_net
  [$inst findITerm SI] connect $scan_net
  # The scan enable comes from the nearest flop whose enable net is a leaf of the same buffer tree and has a load
  # to spare under the SDC's fanout limit. Taking the chain neighbour's net gave it 41 loads against 40 on top 8,
  # and repair_design then stopped on RSZ-3006, since it may not buffer the base's loads.
  set enable_root [buffer_root [[$best findITerm SE] getNet]]
  set enable_net ""
  foreach other [$block getInsts] {
    if {![is_flop $other] || $other eq $inst} {
      continue
    }
    set net [[$other findITerm SE] getNet]
    if {$net eq "NULL" || [net_loads $net] >= $max_fanout || [buffer_root $net] ne $enable_root} {
      continue
    }
    set gap [distance $inst $other]
    if {$enable_net eq "" || $gap < $enable_gap} {
      set enable_net $net
      set enable_gap $gap
    }
  }
  if {$enable_net eq ""} {
    error "eco: no scan enable net of $enable_root with a load to spare for $name"
  }
  [$inst findITerm SE] connect $enable_net
  puts [format "eco: %s takes its scan enable from %s (%d loads), %.1f um away" $name [$enable_net getName] \
    [net_loads $enable_net] [expr {double($enable_gap) / $units}]]
  foreach net [list $scan_net $own_net $enable_net] {
    dict set touched [$net getName] $net
  }

  set step [list flop $inst]
  for {set count 0} {[lindex $step 0] eq "flop" && $count < 5000} {incr count} {
    set step [chain_step [[[lindex $step 1] findITerm QN] getNet] 0]
  }
  if {[lindex $step 0] ne "port"} {
    error "eco: the chain through $name reaches no scan_out port"
  }
  set chain [lindex $step 1]
  puts $scan_record "chain $chain $clock $name after [$best_driver getName] before [$best getName]"
  puts [format "eco: %s joins chain %d after %s and before %s, %.1f um longer%s" $name $chain \
    [$best_driver getName] [$best getName] [expr {double($best_detour) / $units}] \
    [expr {$best_off_leaf ? ", on another leaf" : ""}]]
}
close $scan_record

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

# Hold on the new logic is repaired with delay cells on the new nets alone, with the flow's margin of 8 ps. On a
# copy of top 6 the flag's register missed hold by 12 ps at FF from m_axis_tready without this step.
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] && ![string match eco_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
repair_timing -hold -hold_margin 8
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && $inst ni $new_insts} {
    lappend new_insts $inst
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $held_insts [$inst getName]]
}
foreach net [$block getNets] {
  $net setDoNotTouch [dict exists $held_nets [$net getName]]
}
keep_from_ports $new_insts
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

# The rule check after each routing round covers every cell that a touched net joins, with a margin for detours
set x0 {}
foreach net [dict values $touched] {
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
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set listing [open $out/eco_check_box.txt w]
puts $listing [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
close $listing

# PATCHED DATABASE
# Routing runs in a session of its own that reads this DEF, because the router, run on the base database,
# crashed while it wrote its pin access points over those stored there.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $out/eco_placed.def
write_db $out/eco_placed.odb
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
