# The flow reads the functional constraints with the scan controls left free, so that shift paths get hold repair too
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Scan controls only switch in shift mode, which leaves them 4 ns after their port delay.
# Five functional cycles less the functional port delay give about the same.
set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# Plain flops have no scan twin, and clock gates stay the RTL's ICGx1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* ICG*}
