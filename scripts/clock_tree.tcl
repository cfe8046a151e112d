set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set report [open $::env(REPORT) w]
set failures {}

proc say {text} {
  global report
  puts $report $text
}

# {pin {min max}} of the rising clock tree paths that a timing view states
proc view_insertion {path} {
  if {![file exists $path]} {
    error "no timing view $path"
  }
  set text [read [set handle [open $path]]]
  close $handle
  set found {}
  set position 0
  while {[regexp -indices -start $position {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $text match side]} {
    set position [lindex $match 1]
    set pins [regexp -all -inline {pin\s*\(\s*"?([^")\s]+)"?\s*\)} [string range $text 0 [lindex $match 0]]]
    set pin [lindex $pins end]
    if {$pin eq "" || ![regexp {^\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} \
      [string range $text [expr {$position + 1}] [expr {$position + 200}]] -> value]} {
      error "$path: a clock tree path at character [lindex $match 0] has no pin or no scalar rise value"
    }
    dict set found $pin [string range $text {*}$side] $value
  }
  dict for {pin sides} $found {
    if {[dict size $sides] != 2} {
      error "$path states only [dict keys $sides] clock tree path of $pin"
    }
  }
  if {[dict size $found] == 0} {
    error "$path states no clock tree path"
  }
  return $found
}

proc number {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

if {[catch {
  # LIBRARIES
  set settings [interp create]
  $settings eval [list source flow/levels/$level.tcl]
  set macros [$settings eval {set macros}]
  interp delete $settings
  set corner_name [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set libraries [glob -nocomplain $::env(KIT_LIB)/asap7sc7p5t_${group}_${vt}_${corner_name}_*.lib]
      if {[llength $libraries] != 1} {
        error "expected one $group $vt $corner_name library in $::env(KIT_LIB), found [llength $libraries]"
      }
      read_liberty [lindex $libraries 0]
    }
  }
  foreach macro $macros {
    read_liberty $::env(KIT_LIB)/$macro.lib
  }
  set partitions {}
  foreach pair $::env(PARTITION_VIEWS) {
    lassign [split $pair =] master path
    dict set partitions $master [view_insertion $path]
    read_liberty $path
  }

  # DESIGN
  foreach input [list $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
    if {![file exists $input]} {
      error "no $input"
    }
  }
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
  set ::clock_tree_built 1

  # The view is written without the clock port's driving cell and states its paths without derates, so the
  # comparison is timed the same way. The sign-off figures keep both.
  set sdc $::env(SDC)
  if {$mode eq "view"} {
    set text [read [set handle [open $sdc]]]
    close $handle
    set sdc [file join [file dirname $::env(REPORT)] ${level}_${corner}_view.sdc]
    set handle [open $sdc w]
    puts $handle [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\M}] "\n"]
    close $handle
  }
  read_sdc $sdc
  if {$mode eq "view"} {
    unset_timing_derate
  }
  set_propagated_clock [all_clocks]

  # PARASITICS
  # A net that the SPEF misses gets no wire delay, so none may lie on a clock tree
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report"
  }
  set clock_pins {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1 && [llength [get_property $pin clocks]]} {
        lappend clock_pins $name
      }
    }
  }
  if {[llength $clock_pins]} {
    error "[llength $clock_pins] clock pins on nets without parasitics, first [lindex $clock_pins 0]"
  }
  say "$unannotated drivers without parasitics, none on a clock net"

  # SINKS
  # Register and macro clock pins, and at the top each partition's clock pin with the tree that its view states
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set inside {0 0}
    if {[dict exists $partitions $master]} {
      set pin_name [get_property $pin lib_pin_name]
      if {![dict exists $partitions $master $pin_name]} {
        continue
      }
      set inside [list [dict get $partitions $master $pin_name min] [dict get $partitions $master $pin_name max]]
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![number $early] || ![number $late]} {
      continue
    }
    set kind [expr {$master in $macros ? "macros" : [dict exists $partitions $master] ? "partitions" : "registers"}]
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] [list [get_full_name $pin] [expr {$early + [lindex $inside 0]}] \
        [expr {$late + [lindex $inside 1]}] $kind]
    }
  }

  # INSERTION AND SKEW
  # A sink's latency is midway between its early and late arrival, as in the port budgets. The budget holds
  # over every sink, and each kind of sink is shown apart.
  say [format "%-8s %-7s %-6s %-10s %6s %8s %8s %8s %8s  %s" clock mode corner sinks count "min ps" "mean ps" \
    "max ps" "skew ps" "latest sink"]
  foreach clock $::env(CLOCKS) {
    if {![dict exists $sinks $clock]} {
      error "$clock reaches no register"
    }
    foreach kind {all registers macros partitions} {
      set entries [lmap entry [dict get $sinks $clock] {
        expr {$kind eq "all" || [lindex $entry 3] eq $kind ? $entry : [continue]}
      }]
      if {[llength $entries] == 0} {
        continue
      }
      set latencies [lmap entry $entries {expr {([lindex $entry 1] + [lindex $entry 2]) / 2}}]
      set low [tcl::mathfunc::min {*}$latencies]
      set high [tcl::mathfunc::max {*}$latencies]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      set latest [lindex $entries [lsearch -exact $latencies $high] 0]
      set skew [expr {$high - $low}]
      say [format "%-8s %-7s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f  %s" $clock $mode $corner $kind \
        [llength $entries] $low $mean $high $skew $latest]
      if {$kind eq "all" && $mode eq "signoff" && $skew > $::env(SKEW_LIMIT)} {
        lappend failures [format "%s skew %.1f ps at %s, over %s" $clock $skew $corner $::env(SKEW_LIMIT)]
      }
    }
  }

  # VIEW
  # The view states the earliest arrival over the sinks as its minimum and the latest as its maximum.
  if {$mode eq "view"} {
    say ""
    say [format "%-8s %-8s %10s %10s %10s %10s %8s" pin corner "view min" "measured" "view max" "measured" "differs"]
    dict for {pin sides} [view_insertion $::env(VIEW)] {
      if {![dict exists $sinks $pin]} {
        error "the view states a clock tree on $pin, which clocks no register here"
      }
      set entries [dict get $sinks $pin]
      set early [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
      set late [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
      set differs [expr {max(abs($early - [dict get $sides min]), abs($late - [dict get $sides max]))}]
      say [format "%-8s %-8s %10.1f %10.1f %10.1f %10.1f %8.1f" $pin $corner [dict get $sides min] $early \
        [dict get $sides max] $late $differs]
      if {$differs > $::env(VIEW_LIMIT)} {
        lappend failures [format "%s view differs by %.1f ps at %s, over %s" $pin $differs $corner $::env(VIEW_LIMIT)]
      }
    }
  }
} error]} {
  say "CLOCK TREE FAIL: $level $corner $mode: $error"
  close $report
  exit 2
}

if {[llength $failures]} {
  say "CLOCK TREE FAIL $level $corner $mode: [join $failures {, }]"
  close $report
  exit 1
}
say "CLOCK TREE PASS $level $corner $mode"
close $report
