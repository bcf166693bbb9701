# xru_part scan flop swap

source [file dirname [info script]]/part_settings.tcl

foreach lib [corner_libs SS] { read_liberty $lib }
read_db $build/floorplan/floorplan.odb

source [file dirname [info script]]/scan_swap.tcl

write_db $build/scan/scan.odb
