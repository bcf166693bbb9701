# xru_part layout settings, read by every stage and by the floorplan check

source [file dirname [info script]]/common.tcl
set build $::env(PART_BUILD)
set design xru_part

# floorplan
set utilization_pct 54.0
set aspect_ratio 3.0
# Timing-driven placement and its repair add buffers and larger cells to the
# scan netlist, so 6% of the synthesized area is reserved for them.
set repair_allowance 0.06
# four rows between core and die, where the pin wires enter
set core_margin 1.08
set tap_distance 25
set port_buffer BUFx2_ASAP7_75t_R

# pins
set vertical_pin_layers {M3 M5}
set horizontal_pin_layer M4
set corner_keepout 2.0
# Pins take at most half of the slots at two tracks spacing on each layer, so
# the router can still reach every pin from the core.
set pin_slot_share 0.5
set north_patterns {tile_*}
set south_west_patterns {ctl_* err_*}
set south_middle_pattern xchg_in*
set south_east_patterns {xchg_out* ret_*}
set west_patterns {cfg_* scan_* core_rst_n}
set clock_port core_clk

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 2.7
set m6_strap_width 0.288
set m6_strap_pitch 2.7

# placement
# Cells the synthesis may not use are barred from repair too.
set dont_use $::env(DONT_USE_CELLS)
# A little above the utilization, so that the selects under the south pins
# spread along the edge instead of packing there.
set place_density 0.62

# Behind the tree, repair may size the SDFH flops that the scan swap placed,
# because the send registers' QN drives the exchange outputs. Every other
# barred cell stays barred.
set repair_dont_use [lsearch -all -inline -not -exact $dont_use SDF*]
lappend repair_dont_use SDFL*

# clock tree
# Clock wires are estimated on M5, where the trunks run, because the
# platform's blended clock value (51 ohm/um) is nearly three times M5's.
set clock_wire_layer M5
set clock_layers M4-M6
# LVT buffers keep the insertion delay near 170 ps at SS, against 210 with RVT,
# and the 5% OCV on it comes off every port path.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Sign-off holds clock pins to 60 ps at TT. The tree aims at that at SS, which
# is slower, so TT keeps a margin.
set clock_sink_slew 60
# The send registers sit behind their lane's clock gate, at the late end of a
# balanced tree, and their path to xchg_out (clock to QN, the port inverter and
# OCV) is longer than the 115 ps that the budget leaves. The tree may skew a
# register by up to 20 ps where that pays, so every register on a port path
# stays inside the 30 ps that sign-off allows around the mean arrival.
set clock_useful_skew 20

# timing repair
# Routed slews came out up to 1% over the 320 ps limit on the scan enable's
# leaves, so electrical repair aims 10% under it.
set slew_margin 10
# Setup keeps a margin for the detailed routes. Hold keeps one because flat
# timing at the top reads hold inside a block a few ps worse than here, and
# sign-off at FF alone chose a port reference register that left input hold
# 2.7 ps worse than this two-corner session.
set setup_margin 15
set hold_margin 10

# routing
set signal_layers M2-M6
set top_layer M6
set routing_adjustment 0.25

# scan
# Every flop is on core_clk and goes on a chain.
set scan_chains 16
set scan_clocks {core_clk}
set plain_flops {}
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_en_buffer BUFx4_ASAP7_75t_R
