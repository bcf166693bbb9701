# xru_part, scan shift mode (ps, fF)

# shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held on for the whole scan test.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scan chains
# The chains run from partition to partition through the top, so the shift
# budget matches the functional one for the top's wires.
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# other ports
# The functional budgets keep every other port timed while the chains shift.
set_input_delay {*}$outside -max 700 [get_ports xchg_in*]
# Every broadcast bit leaves a top register and passes at least one buffer
# before any partition pin, about 45 ps at FF, so 40 ps is kept as the
# minimum. With 0 ps, hold repair put three buffers (about 110 ps at SS) on
# every input and the top's longest path to partitions 0 and 4 missed setup.
set_input_delay {*}$outside -min 40 [get_ports xchg_in*]
set_output_delay {*}$outside -max 800 [get_ports xchg_out*]
set_output_delay {*}$outside -min 0 [get_ports xchg_out*]
set_input_delay {*}$outside -max 600 [get_ports {ctl_* cfg_* core_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_* cfg_* core_rst_n}]
set_output_delay {*}$outside -max 600 [get_ports err_*]
set_output_delay {*}$outside -min 0 [get_ports err_*]
set tile_inputs [get_ports -filter "direction == input" tile_*]
set tile_outputs [get_ports -filter "direction == output" tile_*]
set_input_delay {*}$outside -max 425 $tile_inputs
# Flat timing at FF found the top's tree reaching some partitions up to 12 ps
# later against the top's own registers than their timing views show, and
# repair, which times both corners together, takes a reference register that
# reads tile input hold about 15 ps better at FF than sign-off does. The
# partition itself therefore holds tile inputs 35 ps past its mean arrival.
set_input_delay {*}$outside -min -35 $tile_inputs
set_output_delay {*}$outside -max 425 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
set ret_outputs [get_ports -filter "direction == output" ret_*]
set_output_delay {*}$outside -max 100 $ret_outputs
set_output_delay {*}$outside -min 0 $ret_outputs
set_input_delay {*}$outside -max 240 [get_ports ret_rdata*]
set_input_delay {*}$outside -min 0 [get_ports ret_rdata*]
