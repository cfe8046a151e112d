set level $::env(LEVEL)
set out $::env(OUT)
source flow/levels/$level.tcl

read_db $out/2_floorplan.odb
source flow/libraries.tcl
source flow/timing_setup.tcl
set block [ord::get_db_block]

# PLACEMENT
global_placement -skip_io -density $place_density
place_pins -hor_layers M4 -ver_layers M5 {*}[concat {*}[lmap edge $pin_exclude {list -exclude $edge}]]
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# Flops are ordered along a snake of 5.4 um bands and cut into chains of equal length.
set band [expr {int(5.4 * [$block getDbUnitsPerMicron])}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $key $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
set length [expr {int(ceil(double([llength $flops]) / $scan_chains))}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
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
  puts "scan chain $chain: [llength $members] flops"
}

# CHECKS
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks \
  > $out/3_check_setup.rpt
if {[file size $out/3_check_setup.rpt] > 0} {
  error "check_setup reports problems, see $out/3_check_setup.rpt"
}
report_wns
report_tns

write_db $out/3_place_global.odb
