set level $::env(LEVEL)
set out $::env(OUT)
source flow/levels/$level.tcl

read_db $out/3_place_global.odb
source flow/libraries.tcl
source flow/timing_setup.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design_static
detailed_placement

# TIMING REPAIR
# Clocks stay ideal until the tree is built, so only setup is repaired here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes $repair_passes
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/3_place_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $out/3_place_detail.odb
