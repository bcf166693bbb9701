# Routed timing of the level at one corner, on the extracted parasitics

# One corner a session, as sign-off times it, because the port budgets then
# take their reference register from that corner alone.
set out $build/final/report
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc $build/synth/synth.sdc
set_propagated_clock [all_clocks]
read_spef $build/final/$design.spef

report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap fanout} > $out/setup_$corner.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_$corner.txt
report_clock_skew > $out/clock_skew_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_$corner.txt

set figures [list \
    [format "setup_slack_%s_ps %.1f" $corner [worst_slack -max]] \
    [format "tns_%s_ps %.1f" $corner [total_negative_slack -max]] \
    [format "hold_slack_%s_ps %.1f" $corner [worst_slack -min]] \
    [format "clock_arrival_%s_ps %.1f" $corner [mean_clock_arrival core_clk]]]
