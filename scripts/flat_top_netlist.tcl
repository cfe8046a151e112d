# Development only: a top database as a netlist, with parasitics estimated from placement
read_db $::env(ODB)

# LIBERTY
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $::env(KIT_LIB)/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}

# NETLIST AND PARASITICS
# Clock nets take M5, as the flow estimates them from the tree on
write_verilog $::env(NETLIST)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SPEF)
