set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/levels/$level.tcl

# Extraction rewrites the wires and drops the router's patches, so it runs in a session of its own and the
# routed database is never written from here
read_db $out/5_route.odb
set block [ord::get_db_block]

# A net named like an instance reads back from SPEF as that instance's pins, which the tree's macro buffers did
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
