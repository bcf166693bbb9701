# routed parasitics of one level from its final DEF, by the open extractor

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# via resistance
# The platform states its cut resistances in kilohms, for the wire estimates
# of a ps and fF design. The extractor takes a cut layer's resistance in ohms
# from the technology, which the kit's LEF leaves at zero.
set tech [ord::get_db_tech]
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} continue
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "extract: no cut layer $name" }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "extract: %s %.1f ohm a cut" $name [$layer getResistance]]
}
close $channel

# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
