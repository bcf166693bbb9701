# xru_top fill, DEF, netlist, parasitics and route checks

source [file dirname [info script]]/top_settings.tcl

read_views
read_db $build/hold/hold.odb
source [file dirname [info script]]/final.tcl
