# xru_part placed timing at SS, with the checks that stop the flow

source [file dirname [info script]]/part_settings.tcl
set out $build/place/report
file mkdir $out

foreach lib [corner_libs SS] { read_liberty $lib }
read_db $build/place/place.odb
source $platform/setRC.tcl

source [file dirname [info script]]/placed_checks.tcl

# timing
report_checks -path_delay max -group_path_count 20 -digits 1 -fields {slew cap fanout} > $out/setup_paths.txt
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -digits 1 > $out/setup_inputs.txt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 10 \
    -digits 1 -fields {slew cap fanout} > $out/setup_internal.txt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -digits 1 > $out/setup_outputs.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# figures
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
write_figures $out/figures.txt [list \
    [format "wns_ps %.1f" [expr {min(0.0, [worst_slack -max])}]] \
    [format "tns_ps %.1f" [total_negative_slack -max]] \
    [format "setup_slack_ps %.1f" [worst_slack -max]] \
    [format "hold_ps %.1f" [worst_slack -min]] \
    [format "cells %d" [llength [$block getInsts]]] \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]]
