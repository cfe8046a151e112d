source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Standard cells come first so that their units (ps, fF) govern the session
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $::env(KIT_LIB)/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
foreach macro $macros {
  read_liberty $::env(KIT_LIB)/$macro.lib
}

# Partitions are timed by the slow view of their routed database
if {[info exists partitions]} {
  foreach partition $partitions {
    read_liberty build/$partition/handoff/${partition}_ss.lib
  }
}
