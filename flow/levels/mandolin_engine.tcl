# SYNTHESIS
set macros {fakeram_256x64}
set flop_vt LVT
set logic_vts {LVT}
set abc_delay 800
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# FLOORPLAN
# The engine fills the lower-left quarter of a 500 x 250 um outline under the 12 um spine
# Outline frozen with the RTL (the specification derives it)
set die_width 213.84
set die_height 111.78
set core_margin 1.08
set utilization 0.52
set macro_halo 2.0
set macro_count 12
set macro_orients {MY R0}
# The coefficient load comes from the decoder beside the engine's right edge, which keeps about 80 wires out
# of the spine. Every other port faces the spine above the engine.
set pin_exclude {left:* bottom:*}
set pin_regions {ld_* right:55-110 * top:*}
set grid_script flow/grid_partition.tcl

# PLACEMENT
set scan_chains 4
set repair_passes 10
set place_density 0.60
set max_layer M6
# CLOCK TREE

# ROUTING
# The gated branches' leaf nets span up to 80 um, and hold on scan paths between them misses by up to 30 ps at
# global route. Hold repair there buffers the flops' shared outputs, which costs the data paths behind them up
# to 30 ps of setup. The repair on extracted parasitics after detailed routing takes both up.
set hold_gate -30
set setup_gate -30
