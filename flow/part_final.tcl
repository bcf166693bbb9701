# xru_part fill, DEF, netlist, parasitics and route checks

source [file dirname [info script]]/part_settings.tcl

read_db $build/route/route.odb
source [file dirname [info script]]/final.tcl
