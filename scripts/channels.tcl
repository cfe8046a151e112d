set level $::env(LEVEL)
set limit $::env(CHANNEL_LIMIT)
set report [open $::env(REPORT) w]
set failures {}

proc say {text} {
  global report
  puts $report $text
}

proc read_block {path} {
  global level
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    error "$path holds [$block getName], not $level"
  }
  return $block
}

# The core outline in um, an L at the top
proc core_outline {block} {
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getCoreAreaPolygon] getPoints]
  set outline {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]
  }
  if {[llength $outline] < 8} {
    error "[$block getName] has no core outline"
  }
  return $outline
}

# Cells and macros over the core, with fillers and taps left out. The floorplan sizes a partition's core
# from the same sum before it adds taps.
proc utilization {block} {
  set outline [core_outline $block]
  set core 0.0
  foreach {x0 y0} $outline {x1 y1} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
    set core [expr {$core + ($x0 * $y1 - $x1 * $y0) / 2}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [expr {100 * $used / abs($core)}]
}

if {[catch {
  # UTILIZATION
  set settings [interp create]
  $settings eval [list source $::env(SETTINGS)]
  set setting [expr {100 * [$settings eval {set utilization}]}]
  interp delete $settings
  set start [utilization [read_block $::env(START_DB)]]
  set block [read_block $::env(ODB)]
  set final [utilization $block]

  say [format "%-16s %-10s %-12s %-40s %-40s %s" level required setting "start (database)" "final (database)" result]
  set required $::env(REQUIRED)
  set result "reported"
  if {$required ne ""} {
    set result "ok"
    if {abs($setting - $required) > 1e-6} {
      set result "setting is not the requirement"
      lappend failures [format "utilization set to %.1f%%, required %s%%" $setting $required]
    } elseif {abs($start - $setting) > 0.5} {
      set result "floorplan missed its setting"
      lappend failures [format "floorplan at %.2f%%, set to %.1f%%" $start $setting]
    }
  }
  say [format "%-16s %-10s %-12s %-40s %-40s %s" $level [expr {$required eq "" ? "none" : "$required%"}] \
    [format %.1f%% $setting] [format "%.2f%% (%s)" $start [file tail $::env(START_DB)]] \
    [format "%.2f%% (%s)" $final [file tail $::env(ODB)]] $result]

  # PARTITIONS
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(PARTITIONS)} {
      set box [$inst getBBox]
      dict set boxes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $dbu}
      }]
    }
  }
  if {[llength $::env(PARTITIONS)] && [dict size $boxes] < 2} {
    error "[dict size $boxes] instances of $::env(PARTITIONS) in $::env(ODB)"
  }

  # CHANNELS BETWEEN PARTITIONS
  # Two partitions face each other where their extents overlap along one axis, with no third partition
  # between them. The gap across is the channel, and abutting partitions give 0.
  set channels {}
  set faced {}
  set names [dict keys $boxes]
  foreach first $names {
    foreach second $names {
      if {[string compare $first $second] >= 0} {
        continue
      }
      lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
      lassign [dict get $boxes $second] bx0 by0 bx1 by1
      set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
      if {$x_overlap > 0 && $y_overlap > 0} {
        lappend failures "$first and $second overlap"
        continue
      }
      if {$x_overlap > 0} {
        set between [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
        set sides [expr {$ay0 < $by0 ? {top bottom} : {bottom top}}]
      } elseif {$y_overlap > 0} {
        set between [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
        set sides [expr {$ax0 < $bx0 ? {right left} : {left right}}]
      } else {
        continue
      }
      lassign $between x0 y0 x1 y1
      set blocked 0
      foreach other $names {
        lassign [dict get $boxes $other] ox0 oy0 ox1 oy1
        if {$other ni [list $first $second] && min($x1, $ox1) - max($x0, $ox0) > 0 && min($y1, $oy1) - max($y0, $oy0) > 0} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      lappend faced "$first:[lindex $sides 0]" "$second:[lindex $sides 1]"
      set gap [expr {$x_overlap > 0 ? $y1 - $y0 : $x1 - $x0}]
      set span [expr {$x_overlap > 0 ? $x_overlap : $y_overlap}]
      lappend channels [list "$first ([lindex $sides 0])" "$second ([lindex $sides 1])" $gap $span]
    }
  }

  # CHANNELS TO THE CORE EDGE
  # Only the sides named in EDGES are channels, and a side that faces another partition was measured above.
  # The gap runs to the nearest edge of the core outline across the side's extent. It is negative where the
  # partition reaches past the outline.
  set outline [core_outline $block]
  foreach entry $::env(EDGES) {
    lassign [split $entry :] master side
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master || "[$inst getName]:$side" in $faced} {
        continue
      }
      lassign [dict get $boxes [$inst getName]] x0 y0 x1 y1
      set gap ""
      foreach {ex0 ey0} $outline {ex1 ey1} [concat [lrange $outline 2 end] [lrange $outline 0 1]] {
        if {$side in {top bottom} && $ey0 == $ey1 && min($x1, max($ex0, $ex1)) - max($x0, min($ex0, $ex1)) > 0} {
          set distance [expr {$side eq "top" ? $ey0 - $y1 : $y0 - $ey0}]
        } elseif {$side in {left right} && $ex0 == $ex1 && min($y1, max($ey0, $ey1)) - max($y0, min($ey0, $ey1)) > 0} {
          set distance [expr {$side eq "right" ? $ex0 - $x1 : $x0 - $ex0}]
        } else {
          continue
        }
        if {$gap eq "" || abs($distance) < abs($gap)} {
          set gap $distance
        }
      }
      if {$gap eq ""} {
        error "no core edge beyond the $side side of [$inst getName]"
      }
      set span [expr {$side in {top bottom} ? $x1 - $x0 : $y1 - $y0}]
      lappend channels [list "[$inst getName] ($side)" "core edge" $gap $span]
    }
  }

  say ""
  if {[llength $channels] == 0} {
    say "no partitions placed at this level, so no channels"
  } else {
    say [format "%-24s %-24s %8s %8s %s" from to "gap um" "span um" result]
  }
  foreach channel $channels {
    lassign $channel from to gap span
    set result [expr {$gap < 0 ? "ok, past the core edge" : "ok"}]
    if {$gap > $limit + 1e-6} {
      set result "over $limit um"
      lappend failures [format "%s to %s %.2f um" $from $to $gap]
    }
    say [format "%-24s %-24s %8.2f %8.2f %s" $from $to $gap $span $result]
  }
} error]} {
  say "UTILIZATION AND CHANNELS FAIL: $error"
  close $report
  exit 2
}

if {[llength $failures]} {
  say "UTILIZATION AND CHANNELS FAIL $level: [join $failures {, }]"
  close $report
  exit 1
}
set widest [expr {[llength $channels] ? [format "widest channel %.2f um, at most %s" \
  [tcl::mathfunc::max {*}[lmap channel $channels {lindex $channel 2}]] $limit] : "no channels"}]
say [format "UTILIZATION AND CHANNELS PASS %s: utilization %.2f%% at the start and %.2f%% final, %s" $level $start $final $widest]
close $report
