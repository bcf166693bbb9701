# xru_top budgets on a port and a register that the unit does not have
set_input_delay 424 -clock core_clk -max [get_ports xchg_in_spare]
set_false_path -hold -to [get_pins u_xchg.spare_reg/D]
