# SYNTHESIS
set macros {fakeregfile_128x64}
set flop_vt LVT
set logic_vts {LVT}
set abc_delay 800
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# FLOORPLAN
# Four lanes fill the upper-left quarter of a 500 x 250 um outline
# Outline frozen with the RTL (the specification derives it)
set die_width 52.704
set die_height 123.66
set core_margin 1.08
set macro_gap 8.1
set utilization 0.46
set macro_halo 2.0
set macro_count 2
set macro_orients {MY R0}
# Every port faces the spine under the lanes
set pin_exclude {left:* right:* top:*}
set grid_script flow/grid_partition.tcl

# PLACEMENT
set scan_chains 4
set repair_passes 10
set place_density 0.60
set max_layer M6
