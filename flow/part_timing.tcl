# xru_part routed timing at one corner (TIMING_CORNER)

source [file dirname [info script]]/part_settings.tcl
set corner $::env(TIMING_CORNER)

foreach lib [corner_libs $corner] { read_liberty $lib }
source [file dirname [info script]]/corner_timing.tcl

report_checks -path_delay min -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 5 \
    -digits 1 > $out/hold_internal_$corner.txt
write_figures $out/timing_$corner.txt $figures
