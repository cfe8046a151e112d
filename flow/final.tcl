set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/levels/$level.tcl

read_db $out/5_last.odb

# ROUTER'S PATCHES
# An extraction earlier in a session rewrites its wires and drops the router's patches, which hold minimum
# area, the V1 end-caps and corner spacing. A routed database without a single patch is therefore refused.
set patches 0
set decoder [odb::dbWireDecoder]
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_RECT} {
      incr patches
    }
  }
}
puts "router's patches: $patches"
if {$patches == 0} {
  error "$out/5_last.odb holds none of the router's patches, so its wires were rewritten by an extraction"
}

source flow/corners.tcl
set ::clock_tree_built 1
source flow/timing_setup.tcl
set_propagated_clock [all_clocks]

# FILL
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
# Each threshold voltage needs its own, so that a gap takes the implant of its neighbours.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# DATABASE
# Written before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/final.spef
}

# REPORTS
foreach corner {ss ff} {
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -scenes $corner \
    -fields {slew capacitance fanout} -digits 1 > $out/6_final_setup_$corner.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -scenes $corner \
    -fields {slew capacitance fanout} -digits 1 > $out/6_final_hold_$corner.rpt
  set scene [sta::find_scene $corner]
  puts [format "corner %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  report_clock_skew -setup -scenes $corner -digits 1
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_final_electrical.rpt
report_design_area
