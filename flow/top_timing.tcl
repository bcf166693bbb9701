# xru_top routed timing and clock arrivals at one corner (TIMING_CORNER)

source [file dirname [info script]]/top_settings.tcl
set corner $::env(TIMING_CORNER)

read_views $corner
source [file dirname [info script]]/corner_timing.tcl

lappend figures {*}[clock_spread $out/clock_$corner.txt $corner]
write_figures $out/timing_$corner.txt $figures
