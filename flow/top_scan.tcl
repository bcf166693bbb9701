# xru_top scan flop swap, the TDR's tck flops left plain

source [file dirname [info script]]/top_settings.tcl

read_views
read_db $build/tap/tap.odb

source [file dirname [info script]]/scan_swap.tcl

write_db $build/scan/scan.odb
