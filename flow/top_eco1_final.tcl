# xru_top ECO 1: fill, DEF, netlist, parasitics and route checks

source [file dirname [info script]]/top_settings.tcl
set build $::env(ECO1_BUILD)

read_views
read_db $build/route/route.odb
source [file dirname [info script]]/final.tcl
