# The flow reads the functional constraints with scan_en left free, so that shift paths get hold repair too.
# test_mode stays at 0, since it is static in every mode, and freed it gave removal checks of -16 ns on the
# pix_clk reset synchronizers, whose multicycle counted in pix_clk periods.
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]

# Scan enable only switches in shift mode, which leaves it 4 ns after its port delay.
# Five functional cycles less the functional port delay give about the same. The cycles count in core_clk
# periods (-start), because counted in pix_clk periods they asked for 15 ns of hold on the pix_clk registers.
set_multicycle_path -setup -start 5 -from [get_ports scan_en]
set_multicycle_path -hold -start 4 -from [get_ports scan_en]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# Plain flops have no scan twin, and clock gates stay the RTL's ICGx1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*}

# Repair leaves a net under case analysis alone, which took test_mode's loads to 960 ps of slew at the top.
# Its tree is built with the case freed, and the case set again for timing.
proc repair_design_static {args} {
  set static [get_ports -quiet test_mode]
  if {[llength $static] > 0} {
    unset_case_analysis $static
  }
  repair_design {*}$args
  if {[llength $static] > 0} {
    set_case_analysis 0 $static
  }
}
