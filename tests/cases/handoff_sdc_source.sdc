# xru_top budget that still needs sign-off's SDC procedures
create_clock -name core_clk -period 943 [get_ports core_clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -max 424 [get_ports xchg_in*]
