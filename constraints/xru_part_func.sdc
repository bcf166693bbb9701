# xru_part, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Mission mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Mission mode holds the test mode off.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# exchange from the top
# The east-end registers reach partitions 0 and 4 over about 585 um of spine,
# which the first top placement timed at up to 660 ps in and 775 ps out. The
# broadcast's R1 flops and the S2 send registers stand at the south pins, so
# the partition keeps 215 ps in and 115 ps out and the rest goes outside.
set_input_delay {*}$outside -max 700 [get_ports xchg_in*]
# Every broadcast bit leaves a top register and passes at least one buffer
# before any partition pin, about 45 ps at FF, so 40 ps is kept as the
# minimum. With 0 ps, hold repair put three buffers (about 110 ps at SS) on
# every input and the top's longest path to partitions 0 and 4 missed setup.
set_input_delay {*}$outside -min 40 [get_ports xchg_in*]
set_output_delay {*}$outside -max 800 [get_ports xchg_out*]
set_output_delay {*}$outside -min 0 [get_ports xchg_out*]

# control and events
# ctl_phase_start feeds the word count inside the cycle, so the control and
# event nets keep the plan's 600 ps outside.
set_input_delay {*}$outside -max 600 [get_ports ctl_*]
set_input_delay {*}$outside -min 0 [get_ports ctl_*]
set_output_delay {*}$outside -max 600 [get_ports err_*]
set_output_delay {*}$outside -min 0 [get_ports err_*]

# register file and reset pipeline
set_input_delay {*}$outside -max 600 [get_ports {cfg_* core_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* core_rst_n}]

# tile lanes
# The unit budget is 377 ps at the unit pin. The partition abuts the unit edge,
# so only the top's port buffer (BUFx4, 45 ps at SS) and under 10 um of wire
# lie between the two pins, and the budget here is 377 + 48 = 425 ps outside.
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

# retained copy SRAM
# fakeram_256x128 needs 50 ps of setup at SS. 60 um of spine wire and the
# collar's BIST mux add about 50 ps, so 100 ps outside.
set ret_outputs [get_ports -filter "direction == output" ret_*]
set_output_delay {*}$outside -max 100 $ret_outputs
set_output_delay {*}$outside -min 0 $ret_outputs
# rd_out follows the SRAM clock by 218 ps, and 60 um of wire brings the word to
# the pin at about 240 ps.
set_input_delay {*}$outside -max 240 [get_ports ret_rdata*]
set_input_delay {*}$outside -min 0 [get_ports ret_rdata*]

# scan
# In mission mode the chains end in functional registers, so scan_out keeps an
# ordinary budget to the top.
set_input_delay {*}$outside -max 600 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
