# xru_top, scan shift mode (ps, fF)

# shift clocks
# The tester drives every clock port from its own 100 MHz shift clock, rising
# edges aligned, so chains that pass between domains are timed.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# test controls
# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held on for the whole scan test.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]
set test [at_mean_arrival tck]

# scan chains
# The chip's scan pins sit beside the unit like the tiles, so the chains keep
# the tile budget.
set_input_delay {*}$core -max 377 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 377 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# other ports
# The functional budgets keep every other port timed while the chains shift.
set_input_delay {*}$core -max 424 [get_ports xchg_in*]
set_input_delay {*}$core -min 0 [get_ports xchg_in*]
set_output_delay {*}$core -max 472 [get_ports xchg_out*]
set_output_delay {*}$core -min 0 [get_ports xchg_out*]
set core_inputs [get_ports -filter "direction == input" {tile_* sync_* core_rst_n}]
set core_outputs [get_ports -filter "direction == output" {tile_* sync_*}]
set_input_delay {*}$core -max 377 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 377 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi -max 755 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 755 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
# The TAP's 20 ns budget is half its own period, so it keeps that share of the
# shift period here.
set tap_inputs [get_ports -filter "direction == input" tap_*]
set tap_outputs [get_ports -filter "direction == output" tap_*]
set_input_delay {*}$test -max 5000 $tap_inputs
set_input_delay {*}$test -min 0 $tap_inputs
set_output_delay {*}$test -max 5000 $tap_outputs
set_output_delay {*}$test -min 0 $tap_outputs

# TCK crossings
# While the chains shift, every scan flop takes SI, so the data inputs of the
# synchronizers' first stages carry nothing.
# The timer still times D, since the scan flop's Liberty does not condition it
# on SE, and the shift clocks are related here. These paths keep one shift
# period as their bound, and their hold is not checked, as in mission mode.
set sync_first [get_pins *sync.stage1*/D]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tck] -to $sync_first
set_false_path -hold -from [get_clocks tck] -to $sync_first
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_first
set_false_path -hold -from [get_clocks core_clk] -to $sync_first
