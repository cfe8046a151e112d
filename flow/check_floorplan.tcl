set level $::env(LEVEL)
set stage $::env(STAGE)
source flow/levels/$level.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

# Repair buffers sit on the scan nets after placement, so both procs look through them.
proc buffer_output {term} {
  set inst [$term getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || ![$term isInputSignal]} {
    return ""
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      return [$output getNet]
    }
  }
  return ""
}

proc net_source {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

proc net_sinks {net} {
  set sinks [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach term [$net getITerms] {
    set next [buffer_output $term]
    if {$next ne "" && $next ne "NULL"} {
      lappend sinks {*}[net_sinks $next]
    } elseif {[$term isInputSignal]} {
      lappend sinks $term
    }
  }
  return $sinks
}

# LIMITS
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer = "(M\d)"} $limits -> top_layer
regexp {top_supply_layer = "(M\d)"} $limits -> top_supply_layer
set layer_limit [[$tech findLayer $top_layer] getRoutingLevel]
set supply_limit [[$tech findLayer $top_supply_layer] getRoutingLevel]

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height_um [expr {double([$die dy]) / $dbu}]
verdict outline [expr {abs($die_height_um - $die_height) < 0.001}] [format "die %.2f x %.2f um, planned height %.2f" \
  [expr {double([$die dx]) / $dbu}] $die_height_um $die_height]

set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set used [expr {$cell_area / $core_area}]
if {$stage eq "floorplan"} {
  verdict utilization [expr {abs($used - $utilization) < 0.02}] [format "%.1f%% with taps, planned %.0f%%" \
    [expr {100 * $used}] [expr {100 * $utilization}]]
} else {
  verdict utilization [expr {$used < $utilization + 0.25}] [format "%.1f%% with taps, planned start %.0f%%" \
    [expr {100 * $used}] [expr {100 * $utilization}]]
}
verdict slvt [expr {$slvt <= 0.32 * $cells}] [format "%d of %d cells (%.1f%%), at most 32%%" \
  $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]

# MACROS
set grid [$tech getManufacturingGrid]
set halo [expr {round($macro_halo * $dbu)}]
set placed_macros {}
set outside {}
set off_grid {}
set turned {}
set overlaps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {!([$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
    && [$box yMax] <= [$core yMax] && [$inst isFixed])} {
    lappend outside $name
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend off_grid $name
  }
  if {[$inst getOrient] ni $macro_orients} {
    lappend turned "$name [$inst getOrient]"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] \
      && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend overlaps "$name [$other getName]"
    }
  }
  lappend placed_macros $inst
}
verdict "macro count" [expr {[llength $placed_macros] == $macro_count}] "[llength $placed_macros], planned $macro_count"
verdict "macro placement" [expr {[llength $outside] == 0}] "[llength $outside] not fixed inside the core $outside"
verdict "macro grid" [expr {[llength $off_grid] == 0}] "[llength $off_grid] off the manufacturing grid $off_grid"
verdict "macro orientation" [expr {[llength $turned] == 0}] "[llength $turned] not in $macro_orients $turned"
verdict "macro overlap" [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs $overlaps"

# KEEP-OUTS
# Global placement is not legal yet, so the keep-outs are judged on the placed database
if {$stage eq "placed"} {
  set intruders 0
  foreach macro $placed_macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        incr intruders
      }
    }
  }
  verdict keep-out [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
}

# PINS
# A pin on an outline edge inside the bounding box is on the notch. Only the pixel stream may use it.
set allowed_sides {}
foreach side {left right top bottom} {
  if {"$side:*" ni $pin_exclude} {
    lappend allowed_sides $side
  }
}
set outline [lmap value [expr {[info exists die_outline] ? $die_outline : [list 0 0 [expr {double([$die dx]) / $dbu}] $die_height]}] {
  expr {round($value * $dbu)}
}]
if {[llength $outline] == 4} {
  lassign $outline x0 y0 x1 y1
  set outline [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set side none
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $layer_limit} {
        set side "layer [[$box getTechLayer] getName]"
        continue
      }
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach {ax ay} $outline {bx by} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
        set on_vertical [expr {$ax == $bx && abs($cx - $ax) <= [$box getDX] && $cy >= min($ay, $by) && $cy <= max($ay, $by)}]
        set on_horizontal [expr {$ay == $by && abs($cy - $ay) <= [$box getDY] && $cx >= min($ax, $bx) && $cx <= max($ax, $bx)}]
        if {!$on_vertical && !$on_horizontal} {
          continue
        }
        if {$on_vertical && $ax == [$die xMin]} {
          set side left
        } elseif {$on_vertical && $ax == [$die xMax]} {
          set side right
        } elseif {$on_horizontal && $ay == [$die yMin]} {
          set side bottom
        } elseif {$on_horizontal && $ay == [$die yMax]} {
          set side top
        } else {
          set side notch
        }
      }
    }
  }
  set pixel_stream [expr {[string match s_axis_* [$bterm getName]] || [$bterm getName] in {pix_clk pix_rst_n}}]
  if {($side eq "notch") != $pixel_stream || ($side ne "notch" && $side ni $allowed_sides)} {
    lappend misplaced "[$bterm getName] ($side)"
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
  "$pins pins on $allowed_sides[expr {[info exists die_outline] ? " and the notch" : ""}] up to $top_layer[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 9]" : ""}]"

# ROUTING LAYERS
set flow_limit [[$tech findLayer $max_layer] getRoutingLevel]
verdict "routing layers" [expr {$flow_limit <= $layer_limit}] "flow routes to $max_layer, limit $top_layer"
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
verdict "supply layers" [expr {$highest <= $supply_limit && $highest > 0}] "grid up to M$highest, limit $top_supply_layer"

# SCAN
set plain {}
set asynchronous {}
set scan_flops {}
set loose_enable 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  # Flops with an asynchronous clear have no scan twin. Only the reset synchronizers may hold them.
  if {[string match DFFASRHQN* $master_name]} {
    lappend asynchronous [$inst getName]
  } elseif {[string match DFF* $master_name]} {
    lappend plain [$inst getName]
  }
  if {[string match SDF* $master_name]} {
    lappend scan_flops $inst
    if {[net_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr loose_enable
    }
  }
  if {[string match ICG* $master_name]} {
    if {$master_name ne "ICGx1_ASAP7_75t_R" || [net_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr loose_enable
    }
  }
}
verdict "scan flops" [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]"
# A synchronizer's second stage that also drives the top's early reset is named after that net
set strays [lsearch -all -inline -not $asynchronous *.u_*.catch_n* ]
set strays [lsearch -all -inline -not $strays *.u_*.release_n*]
set strays [lsearch -all -inline -not $strays u_reset.*_early_n*]
verdict "reset synchronizers" [expr {[llength $strays] == 0}] \
  "[llength $asynchronous] flops with an asynchronous clear, [llength $strays] outside the reset synchronizers $strays"
verdict "scan enable" [expr {$loose_enable == 0}] "$loose_enable scan flops or clock gates off scan_en"

proc clock_root {net} {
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
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CLKBUF|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

if {$stage ne "floorplan"} {
  set domains $scan_chains
  if {[string is integer $scan_chains]} {
    set domains [dict create core_clk {}]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      dict lappend domains core_clk $chain
    }
  }
  set chained 0
  dict for {clock ports} $domains {
    foreach chain $ports {
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set length 0
      set foreign 0
      set end ""
      set last ""
      while {$length <= [llength $scan_flops]} {
        set next ""
        foreach sink [net_sinks $net] {
          if {[string match scan_out* $sink]} {
            set end $sink
          } elseif {[string match {*_p_odb__dbITerm} $sink] && [[$sink getMTerm] getName] eq "SI"} {
            set next [$sink getInst]
          }
        }
        if {$next eq ""} {
          break
        }
        incr length
        set last [$next getName]
        if {[clock_root [[$next findITerm CLK] getNet]] ne $clock} {
          incr foreign
        }
        set net [[$next findITerm QN] getNet]
      }
      incr chained $length
      set ok [expr {$end eq "scan_out\[$chain\]" && $length <= 1000 && $foreign == 0 && ![string match *.stage1* $last]}]
      verdict "scan chain $chain" $ok "$length flops on $clock, $foreign from another clock, ends at '$end' after '$last'"
    }
  }
  verdict "scan coverage" [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] flops in chains"
}

puts "[expr {$failures ? {FAIL} : {PASS}}] $level $stage: $failures failed"
if {$failures} {
  exit 1
}
