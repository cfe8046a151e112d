set level $::env(LEVEL)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/levels/$level.tcl

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
if {[info exists partitions]} {
  foreach partition $partitions {
    read_lef build/$partition/handoff/$partition.lef
  }
}
source flow/libraries.tcl

# NETLIST
read_verilog $out/synth.v
link_design $level
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Synthesis maps to DFFHQN because DFFHQx4 has no scan twin, and scan_replace crashes on this kit.
# Each flop is rebuilt here as the SDFH of the same drive, with its enable on scan_en.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# OUTLINE
# A partition's outline was frozen with the RTL and stands in its level settings. Its width was derived from the
# cell and macro area at the planned utilization, which is computed again here: a netlist that would need the
# utilization more than half a point away from the plan stops the floorplan, since the outline never changes.
# The top gives its outline as a polygon.
set dbu [$block getDbUnitsPerMicron]
if {![info exists die_outline]} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core_height [expr {floor(($die_height - 2 * $core_margin) / 0.27 + 1e-6) * 0.27}]
  set core_width [expr {$die_width - 2 * $core_margin}]
  set planned_width [expr {ceil($cell_area / $utilization / $core_height / 0.054 - 1e-6) * 0.054 + 2 * $core_margin}]
  set frozen_utilization [expr {$cell_area / $core_width / $core_height}]
  puts [format "cell area %.1f um2, die %.3f x %.2f um, utilization %.2f%% (planned %.0f%%, which gives a die %.3f um wide)" \
    $cell_area $die_width $die_height [expr {100 * $frozen_utilization}] [expr {100 * $utilization}] $planned_width]
  if {abs($frozen_utilization - $utilization) > 0.005} {
    error "floorplan: the netlist needs a die [format %.3f $planned_width] um wide at the planned utilization, and\
      the frozen outline is [format %.3f $die_width] um wide"
  }
  set die_outline [list 0 0 $die_width $die_height]
  set core_outline [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
}

initialize_floorplan -site asap7sc7p5t -die_area $die_outline -core_area $core_outline
source $platform/openRoad/make_tracks.tcl

# MACROS
source flow/levels/${level}_floorplan.tcl

# PINS
source flow/pins.tcl

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
source $grid_script
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_floorplan.odb
