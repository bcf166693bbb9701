# xru_top detailed route

source [file dirname [info script]]/top_settings.tcl
set out $build/route

read_db $build/global_route/global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

write_db $out/route.odb
write_def $out/route.def
