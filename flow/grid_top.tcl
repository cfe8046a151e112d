# CORE GRID
# The top's cells get the partitions' rails and M5/M6 straps, and M7 keeps the spine's pitch over everything
# else. The M9 straps are the supply pins, where the package bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 carry only supply, so they take the deck's widest strap (2 um) at an eighth of the bump pitch.
# Every bump column and row then lies between a VSS and a VDD strap, each 1.5625 um away, so a bump lands on
# its rail's strap well inside its pad, and the VDD and VSS bumps see the same mesh.
set bump_pitch 50.0
set bump_column 25.0           ;# bumps of both rails
set ground_row 50.0            ;# VSS bumps, the VDD rows lie half a pitch away
set mesh_pitch [expr {$bump_pitch / 8}]
set mesh_width 2.0
set mesh_gap [expr {$mesh_pitch / 2 - $mesh_width}]
set bump_offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -starts_with GROUND \
  -offset [expr {fmod($ground_row - $bump_offset - $core_margin, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch -starts_with GROUND \
  -offset [expr {fmod($bump_column + $bump_offset - $core_margin, $mesh_pitch)}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias of pdngen's default pitch break the deck's cut spacing on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ENGINE
# Sign-off's solver draws a block's whole current at its centre, on each supply pin strap, so the engine's
# current leaves its M6 pins along one vertical line. M7 straps stand 1.35 um apart over the engine, with a VSS
# and a VDD strap 0.32 um either side of that line. Top 6 routed no signal on M7 over the engine.
set m7_width 0.544
set m7_gap 0.096
set m7_pitch 1.35
set engine_width [expr {double([[[ord::get_db] findMaster mandolin_engine] getWidth]) / $dbu}]
define_pdn_grid -name engine -voltage_domains CORE -macro -cells mandolin_engine
add_pdn_stripe -grid engine -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch -starts_with GROUND \
  -offset [expr {fmod($engine_width / 2 - ($m7_width + $m7_gap) / 2, $m7_pitch)}]
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}

# LANES
# The lanes keep the core's M7, because they abut and pdngen cannot repair the channel at their shared edges
# once each lane has straps of its own (PDN-0179).
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells mandolin_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# LINE BUFFERS
# Each buffer gets M5 straps of its own, since the core's M5 meets the ends of its M4 pins with too little
# overlap for a via, and M7 straps about its centre as over the engine.
set buffer_width [expr {double([[[ord::get_db] findMaster [lindex $macros 0]] getWidth]) / $dbu}]
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells $macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid buffers -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch -starts_with GROUND \
  -offset [expr {fmod($buffer_width / 2 - ($m7_width + $m7_gap) / 2, $m7_pitch)}]
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid buffers -layers {M7 M8}
