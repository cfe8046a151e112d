set level $::env(LEVEL)
set out $::env(OUT)
source flow/levels/$level.tcl

read_db $out/2_floorplan.odb
source flow/libraries.tcl
source flow/timing_setup.tcl
set block [ord::get_db_block]

# PLACEMENT
global_placement -skip_io -density $place_density
source flow/pins.tcl
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# A level gives a number of chains, or for each clock the scan ports of its chains. Flops are ordered along a
# snake of 5.4 um bands and cut into chains of equal length within their clock domain.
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
    } elseif {[string match BUF* $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

set domains $scan_chains
if {[string is integer $scan_chains]} {
  set ports {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend ports $chain
  }
  set domains [dict create core_clk $ports]
}

set band [expr {int(5.4 * [$block getDbUnitsPerMicron])}]
dict for {clock ports} $domains {
  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
      error "[$inst getName] is clocked from '$root', which has no scan chain"
    }
    if {$root ne $clock} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set length [expr {int(ceil(double([llength $flops]) / [llength $ports]))}]

  set first 0
  foreach chain $ports {
    set members [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    # A chain must not end on the first stage of a synchronizer, so such a flop moves one place up
    if {[string match *.stage1* [[lindex $members end] getName]]} {
      set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The RTL ties scan_out low, so its driver goes once the chain takes the port
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads [lmap term [$old getITerms] {expr {[$term isOutputSignal] ? [continue] : $term}}]
      if {[llength $loads]} {
        break
      }
      set driver [lindex [$old getITerms] 0]
      set next "NULL"
      if {$driver ne ""} {
        set driver_inst [$driver getInst]
        foreach term [$driver_inst getITerms] {
          if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            set next [$term getNet]
          }
        }
        odb::dbInst_destroy $driver_inst
      }
      odb::dbNet_destroy $old
      set old $next
    }
    puts "scan chain $chain on $clock: [llength $members] flops"
  }
}

# CHECKS
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks \
  > $out/3_check_setup.rpt
# Asynchronous inputs carry a set_max_delay instead of an input delay, so their lines alone are allowed
set report_in [open $out/3_check_setup.rpt]
set problems {}
foreach line [split [read $report_in] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {input ports missing set_input_delay} $line]} {
    continue
  }
  if {[info exists async_inputs] && $line in $async_inputs} {
    continue
  }
  lappend problems $line
}
close $report_in
if {[llength $problems] > 0} {
  error "check_setup reports problems, see $out/3_check_setup.rpt"
}
report_wns
report_tns

write_db $out/3_place_global.odb
