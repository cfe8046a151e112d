set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)
source flow/levels/$level.tcl
file mkdir $out

# DATABASE AND ONE CORNER
# Each corner gets its own session, because with several corners loaded every
# view takes the slow clock-to-output.
read_db $::env(ODB)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set corner_name [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $::env(KIT_LIB)/asap7sc7p5t_${group}_${vt}_${corner_name}_*.lib]
  }
}
foreach macro $macros {
  read_liberty $::env(KIT_LIB)/$macro.lib
}
if {[info exists partitions]} {
  foreach partition $partitions {
    read_liberty build/$partition/handoff/${partition}_$corner.lib
  }
}

# A routed database brings its extracted parasitics and a built tree, so the port
# budgets count from the mean register arrival as in sign-off
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
}

# CONSTRAINTS
# The driving cell and the output load are left out because write_timing_model
# counts both into every arc, and the top adds its own driver and load.
set sdc_in [open constraints/$level.func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} {
    lappend kept $line
  }
}
set views_sdc $out/${level}_${corner}.sdc
set sdc_out [open $views_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
read_sdc $views_sdc

# Scan paths stay in the view so that the top can time its shift mode
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

if {[info exists ::env(SPEF)]} {
  set_propagated_clock [all_clocks]
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# VIEWS
set view $out/${level}_${corner}.lib
write_timing_model -library_name ${level}_${corner} -cell_name $level $view

# EARLY OUTPUT ARCS
# write_timing_model gives each clocked output a single arc, taken from the late
# path, so the top would time hold against the latest clock-to-output. Each arc
# gets an early twin, shorter by the late less the early arrival at the port
# without derates. OpenSTA keeps a second arc between the same pins only if its
# sdf_cond differs, and takes the earlier arc for hold.
unset_timing_derate
set spreads {}
foreach port [all_outputs] {
  foreach {table option} {cell_rise -rise_to cell_fall -fall_to} {
    set arrivals {}
    foreach side {max min} {
      set path_end [find_timing_paths -path_delay $side $option $port]
      if {[llength $path_end] != 1} continue
      set start [get_property $path_end startpoint]
      if {[get_property $start is_port]} {
        error "[get_full_name $port] is reached from the input [get_full_name $start]"
      }
      lappend arrivals [get_property [lindex [get_property $path_end points] end] arrival]
    }
    if {[llength $arrivals] == 2} {
      dict set spreads [get_full_name $port] $table [expr {max(0.0, [lindex $arrivals 0] - [lindex $arrivals 1])}]
    }
  }
}

# Twin after every clocked output arc
set handle [open $view]
set lines [split [read $handle] "\n"]
close $handle
set edited {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {![regexp {^\s*timing\(\)} $line]} {
      lappend edited $line
      continue
    }
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth > 0} continue

  lappend edited {*}$group
  if {[regexp {timing_type : (rising|falling)_edge;} [join $group]]} {
    if {![dict exists $spreads $pin]} {
      error "no early arrival measured at $pin"
    }
    set table ""
    foreach entry $group {
      regexp {^\s*(\w+)\(template} $entry -> table
      if {[regexp {^(\s*)timing_type} $entry -> indent]} {
        lappend edited $entry "${indent}sdf_cond : \"early\";"
        continue
      }
      if {[dict exists $spreads $pin $table] && [regexp {^(\s*values\(")([^"]*)(.*)$} $entry -> head numbers tail]} {
        set spread [dict get $spreads $pin $table]
        set entry $head[join [lmap number [split $numbers ,] {format %.5f [expr {$number - $spread}]}] ,]$tail
      }
      lappend edited $entry
    }
  }
  set group {}
}
set handle [open $view w]
puts -nonewline $handle [join $edited "\n"]
close $handle

# CLOCK INSERTION
# At a level with hardened partitions write_timing_model gives the clock port a max_clock_tree_path of the
# partition pin's latency alone, without the partition's own insertion, and top 10's view read 139.0 ps against
# a shortest path of 314.2 ps. Both paths are written again from report_clock_latency with the partitions'
# internal latency in.
set insertion {}
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  set report $out/${level}_${corner}_latency_[get_property $clock full_name].txt
  report_clock_latency -clock $clock -include_internal_latency -digits 3 > $report
  set handle [open $report]
  set edge ""
  foreach line [split [read $handle] "\n"] {
    regexp {^(rise|fall) -> } $line -> edge
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
      dict set insertion $port $edge [list $early $late]
    }
  }
  close $handle
  foreach edge {rise fall} {
    if {![dict exists $insertion $port $edge]} {
      error "no $edge latency of [get_full_name $clock] in $report"
    }
  }
}

set handle [open $view]
set lines [split [read $handle] "\n"]
close $handle
set edited {}
set pin ""
set path ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set path ""
  }
  if {[regexp {timing_type : (\w+);} $line -> type]} {
    set path [expr {[regexp {^(min|max)_clock_tree_path$} $type -> extreme] ? $extreme : ""}]
  }
  if {[dict exists $insertion $pin] && $path ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set table_edge $edge
  }
  if {[dict exists $insertion $pin] && $path ne "" && [info exists table_edge] \
      && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
    lassign [dict get $insertion $pin $table_edge] early late
    set measured [expr {$path eq "min" ? $early : $late}]
    if {abs($measured - $value) > 0.01} {
      puts [format "views: %s %s_clock_tree_path %s from %.2f to %.2f ps" $pin $path $table_edge $value $measured]
      set line $head[format %.5f $measured]$tail
    }
    unset table_edge
  }
  lappend edited $line
}
set handle [open $view w]
puts -nonewline $handle [join $edited "\n"]
close $handle

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
