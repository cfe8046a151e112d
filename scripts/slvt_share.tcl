set level $::env(LEVEL)
set limit $::env(SLVT_LIMIT)
set report [open $::env(REPORT) w]

proc say {text} {
  global report
  puts $report $text
}

# Fillers and taps hold no logic. Fillers take the threshold voltage of their neighbours so that the implant
# stays continuous, and taps exist in LVT only, so both are counted apart and left out of the share.
proc count_cells {block} {
  set counts [dict create cells 0 slvt 0 fillers 0 filler_slvt 0 taps 0 blocks {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set slvt [string match *_ASAP7_75t_SL $name]
    if {[$master isBlock]} {
      dict set counts blocks $name [expr {[dict exists $counts blocks $name] ? [dict get $counts blocks $name] + 1 : 1}]
    } elseif {$type eq "CORE_SPACER"} {
      dict incr counts fillers
      dict incr counts filler_slvt $slvt
    } elseif {$type in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
      dict incr counts taps
    } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU}} {
      dict incr counts cells
      dict incr counts slvt $slvt
    } else {
      error "[$inst getName] has a master of type $type, which this count does not classify"
    }
  }
  if {[dict get $counts cells] == 0} {
    error "[$block getName] holds no standard cells"
  }
  return $counts
}

proc read_block {path name} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $name} {
    error "$path holds [$block getName], not $name"
  }
  return $block
}

proc share {slvt cells} {
  return [format "%.1f%%" [expr {100.0 * $slvt / $cells}]]
}

if {[catch {
  set counts [count_cells [read_block $::env(ODB) $level]]

  # PARTITIONS
  # The top counts each placed copy of a partition with that partition's own cells.
  set partitions {}
  foreach pair $::env(PARTITIONS) {
    lassign [split $pair =] master path
    set copies [expr {[dict exists $counts blocks $master] ? [dict get $counts blocks $master] : 0}]
    if {$copies == 0} {
      error "the top places no $master"
    }
    dict set partitions $master [list $copies $path [count_cells [read_block $path $master]]]
  }

  # REPORT
  set line "%-16s %6s %-40s %8s %6s %7s %8s %6s"
  say [format $line level copies database cells SLVT share fillers taps]
  say [format $line $level 1 $::env(ODB) [dict get $counts cells] [dict get $counts slvt] \
    [share [dict get $counts slvt] [dict get $counts cells]] [dict get $counts fillers] [dict get $counts taps]]
  set total_cells [dict get $counts cells]
  set total_slvt [dict get $counts slvt]
  dict for {master entry} $partitions {
    lassign $entry copies path partition
    say [format $line $master $copies $path [dict get $partition cells] [dict get $partition slvt] \
      [share [dict get $partition slvt] [dict get $partition cells]] [dict get $partition fillers] [dict get $partition taps]]
    set total_cells [expr {$total_cells + $copies * [dict get $partition cells]}]
    set total_slvt [expr {$total_slvt + $copies * [dict get $partition slvt]}]
  }
  say "Fillers ([dict get $counts filler_slvt] of them SLVT here) and taps are not counted, because they hold no logic."
  say "Fillers follow their neighbours' threshold voltage and taps are LVT only. Macros are not counted either."

  set failures {}
  if {[dict get $counts slvt] > $limit / 100.0 * [dict get $counts cells]} {
    lappend failures "own cells [share [dict get $counts slvt] [dict get $counts cells]]"
  }
  if {[dict size $partitions]} {
    say [format "with partitions: %d SLVT of %d cells (%s)" $total_slvt $total_cells [share $total_slvt $total_cells]]
    if {$total_slvt > $limit / 100.0 * $total_cells} {
      lappend failures "with partitions [share $total_slvt $total_cells]"
    }
  }
} error]} {
  say "SLVT SHARE FAIL: $error"
  close $report
  exit 2
}

if {[llength $failures]} {
  say "SLVT SHARE FAIL $level: [join $failures {, }] over $limit%"
  close $report
  exit 1
}
say "SLVT SHARE PASS $level: [dict get $counts slvt] of [dict get $counts cells] cells\
  ([share [dict get $counts slvt] [dict get $counts cells]]), at most $limit%"
close $report
