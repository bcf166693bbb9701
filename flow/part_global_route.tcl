# xru_part global route and timing repair on its estimates

source [file dirname [info script]]/part_settings.tcl
set out $build/global_route

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build/cts/cts.odb
set ::clock_tree_built 1
read_sdc $build/synth/synth.sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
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
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
