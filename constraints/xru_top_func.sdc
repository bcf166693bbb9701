# xru_top, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 943 [get_ports core_clk]

# AXI clock
# The chip divides axi_clk from the core clock's source, with rising edges
# aligned, so paths between the two clocks are timed.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

# test clock
create_clock -name tck -period 40000 [get_ports tck]

# uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The integration may skew the core_clk and axi_clk ports by up to 30 ps, so
# every path between the two clocks carries that on top of its own margin.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -setup 58
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -hold 38
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -setup 58
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -hold 38

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# test controls
# Mission mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Mission mode holds the test mode off.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the unit's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]
set test [at_mean_arrival tck]

# exchange
set_input_delay {*}$core -max 424 [get_ports xchg_in*]
set_input_delay {*}$core -min 0 [get_ports xchg_in*]
set_output_delay {*}$core -max 472 [get_ports xchg_out*]
set_output_delay {*}$core -min 0 [get_ports xchg_out*]

# tile lanes
set tile_inputs [get_ports -filter "direction == input" tile_*]
set tile_outputs [get_ports -filter "direction == output" tile_*]
set_input_delay {*}$core -max 377 $tile_inputs
set_input_delay {*}$core -min 0 $tile_inputs
set_output_delay {*}$core -max 377 $tile_outputs
set_output_delay {*}$core -min 0 $tile_outputs

# sync network and core reset
# The sync network and the chip's reset tree sit beside the unit like the
# tiles, so they take the tile budget.
set sync_inputs [get_ports -filter "direction == input" {sync_* core_rst_n}]
set sync_outputs [get_ports -filter "direction == output" sync_*]
set_input_delay {*}$core -max 377 $sync_inputs
set_input_delay {*}$core -min 0 $sync_inputs
set_output_delay {*}$core -max 377 $sync_outputs
set_output_delay {*}$core -min 0 $sync_outputs

# scan
# In mission mode the chains end in functional registers, so scan_out keeps
# the tile budget to the chip's scan pins.
set_input_delay {*}$core -max 377 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 377 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi -max 755 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 755 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# TAP
set tap_inputs [get_ports -filter "direction == input" tap_*]
set tap_outputs [get_ports -filter "direction == output" tap_*]
set_input_delay {*}$test -max 20000 $tap_inputs
set_input_delay {*}$test -min 0 $tap_inputs
set_output_delay {*}$test -max 20000 $tap_outputs
set_output_delay {*}$test -min 0 $tap_outputs

# TCK crossings
# Every xru_sync chain crosses between tck and core_clk. The data inputs of
# their first stages are bounded to one core period, so a word of several bits
# arrives within a core cycle, and their hold is not checked because the
# clocks are unrelated. The scan inputs of those flops stay timed as usual.
set sync_first [get_pins *sync.stage1*/D]
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to $sync_first
set_false_path -hold -from [get_clocks tck] -to $sync_first
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_first
set_false_path -hold -from [get_clocks core_clk] -to $sync_first
