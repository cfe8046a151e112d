# SYNTHESIS
set macros {fakeram_256x64}
# The partitions are hardened blocks, read from their Liberty views
set blocks {mandolin_lane mandolin_engine}
set flop_vt LVT
set logic_vts {LVT}
set abc_delay 800
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# FLOORPLAN
set die_width 300.0
set die_height 150.0
set core_margin 1.08
set utilization 0.30
set macro_halo 2.0
set macro_count 13
set macro_orients {R0 MY MX R180}
set pin_exclude {right:* bottom:* top:*}
set grid_script flow/grid_top.tcl

# PLACEMENT
set scan_chains 5
set plain_flops {}
set repair_passes 10
set place_density 0.60
set max_layer M7
