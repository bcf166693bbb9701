# xru_top global route and timing repair on its estimates

source [file dirname [info script]]/top_settings.tcl
set out $build/global_route

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_lef $part_lef
read_corner_libs {SS FF}
read_db $build/cts/cts.odb
set ::clock_tree_built 1
read_sdc $build/synth/synth.sdc
set_propagated_clock [all_clocks]
wire_estimates
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $repair_dont_use

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# timing repair
# Slew and load were repaired after the tree. A second pass on the global
# routes buffered most long nets anew at short spacing, and timing was worse
# after it, so only timing is repaired here.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
free_scan_controls global_routing
repair_timing -hold -hold_margin $hold_margin
read_sdc $build/synth/synth.sdc
set_propagated_clock [all_clocks]
detailed_placement
check_placement

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# route again over the repaired cells
global_route -congestion_report_file $out/congestion.rpt -verbose
report_wire_length -summary
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $out/hold_paths.txt

write_db $out/global_route.odb
