set mode $::env(MODE)
set corner $::env(CORNER)
set hierarchy $::env(HIERARCHY)
set out $::env(OUT)
set partitions $::env(PARTITIONS)
set top mandolin_top
file mkdir $out

# Every line that scripts/flat_timing.py reads starts with FLAT
proc record {args} {
  puts "FLAT [join $args { }]"
}

set started [clock milliseconds]
proc lap {stage} {
  record time $stage [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc fail {reason} {
  record error $reason
  exit 1
}

proc need {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing file '$path'"
  }
  return $path
}

suppress_msg 1212

# LIBERTY
# One corner a session, as sign-off loads it. The macros have a typical view only.
set corner_name [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $::env(KIT_LIB)/asap7sc7p5t_${group}_${vt}_${corner_name}_*.lib]
    if {[llength $found] != 1} {
      fail "expected one $group $vt $corner_name Liberty file in $::env(KIT_LIB), found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
set macro_cells {}
foreach macro $::env(MACROS) {
  read_liberty [need $::env(KIT_LIB)/$macro.lib]
  lappend macro_cells $macro
}

# PHYSICAL CELLS
# Fillers and taps have a LEF but no Liberty view. Each gets an empty module with no ports, so that the
# link can refuse every black box and an instance of one with a connected pin still fails.
set stubs $out/physical_cells.v
set stub_file [open $stubs w]
foreach vt {L R SL} {
  set lef [open [need $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]]
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> master] && ![llength [get_lib_cells -quiet */$master]]} {
      puts $stub_file "module $master ();\nendmodule"
    }
  }
  close $lef
}
close $stub_file
read_verilog $stubs

# NETLISTS
read_verilog [need $::env(TOP_NETLIST)]
foreach partition $partitions {
  if {$hierarchy eq "netlists"} {
    read_verilog [need $::env(NETLIST_$partition)]
  } else {
    read_liberty [need $::env(VIEW_$partition)]
  }
}
if {[catch {link_design -no_black_boxes $top} message] || ![sta::network_is_linked]} {
  fail "link of $top failed"
}

# Every leaf must be a Liberty cell
set leaves 0
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_property $cell liberty_cell] eq ""} {
    incr unlinked
    record unlinked [get_full_name $cell] [get_property $cell ref_name]
  }
}
record cells $leaves unlinked $unlinked

# Copies of each partition
set copies {}
foreach partition $partitions {
  set found [get_cells -quiet -filter "ref_name == $partition" *]
  if {![llength $found]} {
    fail "the top holds no instance of $partition"
  }
  foreach cell $found {
    set name [get_full_name $cell]
    set expected [expr {$hierarchy eq "netlists"}]
    if {[get_property $cell is_hierarchical] != $expected} {
      fail "$name is [expr {$expected ? {a leaf} : {hierarchical}}], not the $partition $hierarchy"
    }
    dict set copies $name $partition
  }
}
record copies {*}[dict keys $copies]
lap linked

# PARASITICS
if {$::env(TOP_SPEF) ne ""} {
  read_spef [need $::env(TOP_SPEF)]
} else {
  record warning "no top SPEF, so the top's nets stay unannotated"
}
if {$hierarchy eq "netlists"} {
  dict for {name partition} $copies {
    read_spef -path $name [need $::env(SPEF_$partition)]
  }
}

lap parasitics

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers. Sign-off sees the partitions as
# blocks, so their registers are hidden from that mean while the constraints are read.
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set found {}
  foreach object [::sta::flat_all_registers {*}$args] {
    if {![dict exists $::copies [lindex [split [get_full_name $object] /] 0]]} {
      lappend found $object
    }
  }
  return $found
}
set read [catch {read_sdc [need $::env(SDC)]} message]
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
if {$read} {
  fail "constraints: $message"
}
set_propagated_clock [all_clocks]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    record reference {*}[split $key ,]
  }
}

# MACRO DERATES
# A partition's own constraints derate its typical-only macros by lib cell. The top's constraints reach the
# same lib cells, but the flat copy takes each partition's figures explicitly on its own macro instances,
# so that a partition whose figures differ from the top's is timed as it was signed off.
set derated 0
dict for {name partition} $copies {
  if {$hierarchy ne "netlists"} break
  set sdc [open [need constraints/$partition.$mode.sdc]]
  set text [read $sdc]
  close $sdc
  set figures {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_timing_derate\s+-cell_delay\s+-(early|late)\s+([0-9.]+)\s+\[get_lib_cells\s+\*/(\S+)\]\s*$} \
           $line -> side value macro]} {
      dict set figures $macro $side $value
    }
  }
  foreach cell [get_cells -quiet $name/*] {
    set macro [get_property $cell ref_name]
    if {$macro ni $macro_cells} continue
    if {![dict exists $figures $macro early] || ![dict exists $figures $macro late]} {
      fail "constraints/$partition.$mode.sdc gives $macro no early and late cell derate"
    }
    set_timing_derate -cell_delay -early [dict get $figures $macro early] $cell
    set_timing_derate -cell_delay -late [dict get $figures $macro late] $cell
    incr derated
  }
}
set macros_all 0
foreach macro $macro_cells {
  incr macros_all [llength [get_cells -hierarchical -quiet -filter "ref_name == $macro" *]]
}
record macros $macros_all partitions $derated

# ANNOTATION
# A driver whose net reaches no load may stay unannotated, as in sign-off
proc loaded {pin} {
  set loads 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set annotation [open $out/annotation.rpt]
set lines [split [string trimright [read $annotation]] "\n"]
close $annotation
set section ""
set counts {}
set listed {unannotated 0 partial 0}
set missing {}
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict incr listed $section
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [get_ports -quiet $name]]} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {![llength $pin]} {
      fail "annotation report names $name, which is no pin"
    }
    if {$section eq "partial" || [loaded $pin]} {
      lappend missing "$section $name"
    }
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } else {
    fail "unparsed annotation line '$line'"
  }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] != [dict get $listed unannotated] \
      || [dict get $counts partial] != [dict get $listed partial]} {
  fail "annotation report counts [dict values $counts] do not match its lists [dict values $listed]"
}
set report [open $out/unannotated_loaded.rpt w]
puts $report [join $missing "\n"]
close $report
record annotation drivers [dict get $counts unannotated] partial [dict get $counts partial] loaded [llength $missing]

# SLACK
report_worst_slack -max -digits 2 > $out/worst_setup.rpt
report_worst_slack -min -digits 2 > $out/worst_hold.rpt
report_tns -max -digits 2 >> $out/worst_setup.rpt
report_tns -min -digits 2 >> $out/worst_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 2 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 2 > $out/hold.rpt

lap reports

# WHERE THE WORST PATHS RUN
# A pin's domain is the partition copy that holds it, else the top
proc domain {pin} {
  global copies
  set name [get_full_name $pin]
  set first [lindex [split $name /] 0]
  if {[string first / $name] > 0 && [dict exists $copies $first]} {
    return $first
  }
  return top
}

proc route {path_end} {
  set domains {}
  foreach point [get_property $path_end points] {
    set here [domain [get_property $point pin]]
    if {[lindex $domains end] ne $here} {
      lappend domains $here
    }
  }
  return [join $domains >]
}

foreach {check side} {setup max hold min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] {
    set slack [get_property $path_end slack]
    record path $check [format %.2f $slack] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] [route $path_end]
  }
}

lap paths

# PARTITION BOUNDARIES
# Worst slack through each copy's data pins, in and out, taken alike from the netlists and from the views
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
dict for {name partition} $copies {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == $direction"] {
      if {[lindex [split [get_full_name $pin] /] end] ni $clock_ports} {
        lappend pins $pin
      }
    }
    foreach {check side} {setup max hold min} {
      set found [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
      if {[llength $found]} {
        set path_end [lindex $found 0]
        record boundary $name $direction $check [format %.2f [get_property $path_end slack]] \
          [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
      } else {
        record boundary $name $direction $check none
      }
    }
  }
}
lap boundaries
record done
