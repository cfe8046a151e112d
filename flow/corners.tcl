source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# From the clock tree on, repair sees setup and hold at both corners at once. A stage may add the typical
# corner, where a few scan paths missed hold that the other two met.
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
  set suffix [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $::env(KIT_LIB)/asap7sc7p5t_${group}_${vt}_${suffix}_*.lib]
    }
  }
  # The macros have a typical view only, which both corners share under the SDC's derate
  foreach macro $macros {
    read_liberty -corner $corner $::env(KIT_LIB)/$macro.lib
  }
  if {[info exists partitions]} {
    foreach partition $partitions {
      read_liberty -corner $corner build/$partition/handoff/${partition}_$corner.lib
    }
  }
}
