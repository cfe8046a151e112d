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
# The driving cell is left out because write_timing_model would count it into
# every arc, and the top adds its own driver.
set sdc_in [open constraints/$level.func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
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
write_timing_model -library_name ${level}_${corner} -cell_name $level $out/${level}_${corner}.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
