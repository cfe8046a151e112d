# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# PIXEL CLOCK
# Both clocks shift from their own ports with no fixed phase. The pair is left related rather than cut by a
# clock group, so that every crossing below keeps a bound.
create_clock -name pix_clk -period 10000 [get_ports pix_clk]
set_clock_uncertainty -setup 150 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# TEST CONTROLS
# Shift mode holds scan shift on and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The line buffers have a typical view only, and so have the lanes' register files where a flat session
# loads them, so their cell delays take 10%. A lane's own view carries its derate already.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# FANOUT
# Repair split the top's scan enable, which reaches every register over the whole outline, into a chain of
# 40 slew buffers that took 4.2 ns. A fanout limit makes it build a tree instead.
set_max_fanout 40 [current_design]

# STREAMS
# The streams keep their functional budgets, all counted from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set pixel_outside [at_mean_arrival pix_clk]
set pixel_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$pixel_outside -max 1750 $pixel_inputs
set_input_delay {*}$pixel_outside -min 0 $pixel_inputs
set_output_delay {*}$pixel_outside -max 1750 [get_ports s_axis_tready]
set_output_delay {*}$pixel_outside -min 0 [get_ports s_axis_tready]

set core_outside [at_mean_arrival core_clk]
set band_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 400 $band_outputs
set_output_delay {*}$core_outside -min 0 $band_outputs
set_input_delay {*}$core_outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# TEST PORTS
# The scan controls are static here, and get the budget of a core scan port
set_input_delay {*}$core_outside -max 6000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# Chains follow the package's order, in which the last two are the top's pixel chains. Each chain port
# leaves 60% of its clock's period outside, as a partition port does.
set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $chains - 2} {
    set chain_outside $core_outside
  } else {
    set chain_outside $pixel_outside
  }
  set_input_delay {*}$chain_outside -max 6000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_outside -max 6000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# CROSSINGS
# Data and reset pins of the registers that a crossing reaches. Scan inputs are left out, and so are the
# gates where case analysis stops a path.
proc register_inputs {starts} {
  set found {}
  foreach pin [get_fanout -from $starts -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] in {D RESETN SETN}} {
      lappend found $pin
    }
  }
  return $found
}

# Gray pointers enter two-flop synchronizers. Every bit of a pointer must arrive within one shift period,
# so that a synchronizer never samples two of them changing.
set write_sync [get_pins u_fifo.u_write_sync.stage1*/D]
set write_pointer [get_fanin -to $write_sync -startpoints_only -flat]
set_max_delay 10000 -ignore_clock_latency -from $write_pointer -to $write_sync
set_false_path -hold -from $write_pointer -to $write_sync

# The read pointer takes the same bound
set read_sync [get_pins u_fifo.u_read_sync.stage1*/D]
set read_pointer [get_fanin -to $read_sync -startpoints_only -flat]
set_max_delay 10000 -ignore_clock_latency -from $read_pointer -to $read_sync
set_false_path -hold -from $read_pointer -to $read_sync

# A FIFO word is read two cycles or more after the synchronized write pointer shows it, so a word that
# settles within one period is stable when it is taken.
set fifo_words [get_pins u_fifo.entry*/CLK]
set fifo_read [register_inputs [get_pins -of_objects [get_cells u_fifo.entry*] -filter "direction == output"]]
set_max_delay 10000 -ignore_clock_latency -from $fifo_words -to $fifo_read
set_false_path -hold -from $fifo_words -to $fifo_read

# With the synchronizers bypassed, the raw resets reach the retiming flops of both domains directly.
# One shift period keeps them within a cycle of each other.
set reset_ports [get_ports {core_rst_n pix_rst_n}]
set reset_sync [register_inputs $reset_ports]
set_max_delay 10000 -ignore_clock_latency -from $reset_ports -to $reset_sync
set_false_path -hold -from $reset_ports -to $reset_sync
