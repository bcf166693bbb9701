# xru_top ECO 1: detailed route of the changed nets

source [file dirname [info script]]/top_settings.tcl
set eco $::env(ECO1_BUILD)
set out $eco/route
file mkdir $out

read_db $eco/edit/edit.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

write_db $out/route.odb
