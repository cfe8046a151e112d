# SYNTHESIS
set macros {fakeram_256x64}
set partitions {mandolin_lane mandolin_engine}
set flop_vt LVT
set logic_vts {LVT}
set abc_delay 800
# The reset synchronizers keep their asynchronous clear, so DFFASRHQNx1 stays usable here
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# FLOORPLAN
# A 500 x 250 um box less its upper-right quarter, where the sensor receiver sits
set die_width 500.0
set die_height 250.0
set core_margin 1.08
set die_outline {0 0 500 0 500 125 250 125 250 250 0 250}
set core_outline {1.08 1.08 498.92 1.08 498.92 123.92 248.92 123.92 248.92 248.92 1.08 248.92}
set spine 12.0
set macro_halo 2.0
set macro_count 13
set macro_orients {R0 MY}
set utilization 0.47
set pin_exclude {right:* bottom:* top:*}
set grid_script flow/grid_top.tcl

# PLACEMENT
# The top's own chains come last among the scan ports, after those of the lanes and the engine
set scan_chains {core_clk {20 21 22 23 24} pix_clk {25 26}}
# Raw resets, bounded by set_max_delay in the constraints
set async_inputs {core_rst_n pix_rst_n}
set repair_passes 10
set place_density 0.60
set max_layer M7

# CLOCK TREE
# The partitions and line buffers join the register tree where its arrival suits them
set clock_taps arrival
# Top 7's tree needed 6,766 hold buffers (the s_axis inputs' 120 ps against the pix_clk tree, and about
# 100 ps between the gated branches and the register tree), past the default cap of 20% of the instances
set hold_buffer_percent 40

# ROUTING
# The spine carries about 500 wires against about 650 tracks. With the partitions' 25% reserve the router
# detoured enough to lengthen the wire by a quarter, so the top keeps 10%
set route_adjustment 0.10
# A full route after repair sent the engine's input nets on detours of over 1 ns (-826 ps at SS, where the
# first route read -42 ps), so only the nets that repair changes are routed again
set repair_route incremental
set hold_rounds 1
# Detailed routing gained 20 to 45 ps of setup on the partitions, so the top starts it from up to 60 ps short
# of setup and 10 ps short of hold
set setup_gate -60
set hold_gate -10
# In top 6's first detailed route, passes 0 to 7 took the markers from 10,972 to 66, and passes 9 to 11 took
# 18 minutes each for 63 to 61, all in the spine at x 150 to 200 um, so the router stops after pass 8
set route_iterations 8
# Top 8's one repair on extracted parasitics left 3 long nets to the four lanes at 323 to 335 ps of slew at SS
# (the rerouted wires came out longer than the estimate that repair had sized them for), so the top repairs in
# two rounds, the second on the first round's extracted parasitics
set eco_rounds 2
# The repair rounds' routes met DRT-1231 on scan pins of FIFO and merge flops (u_fifo.entry[1171] SE, entry[123]
# SI, a merge slot's SE), and each time the recovery routed the whole top again. The suspected cause is a new
# cell legalized against a routed flop, so the round's new and resized cells keep one free site on each side.
set repair_padding 1
