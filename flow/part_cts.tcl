# xru_part clock tree and timing repair at SS and FF

source [file dirname [info script]]/part_settings.tcl

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
}
read_db $build/place/place.odb
read_sdc $build/synth/synth.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# output inverters
# Where a port's output buffer takes its input from an inverter, the buffer
# becomes an inverter of its strength on the first inverter's input, and the
# first inverter goes if nothing else reads it. That saves a stage between the
# send registers' QN and xchg_out, whose budget leaves 115 ps inside the
# partition.
set block [ord::get_db_block]
set db [ord::get_db]
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set folded 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set buffer [net_driver [$bterm getNet]]
    if {$buffer eq "" || ![regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} [[$buffer getMaster] getName] -> drive flavour]} continue
    set middle [[$buffer findITerm A] getNet]
    set inverter [net_driver $middle]
    if {$inverter eq "" || ![string match INVx* [[$inverter getMaster] getName]]} continue
    set twin [$db findMaster INVx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { set twin [$db findMaster INVx4_ASAP7_75t_$flavour] }
    set source [[$inverter findITerm A] getNet]
    [$buffer findITerm A] disconnect
    $buffer swapMaster $twin
    [$buffer findITerm A] connect $source
    if {[llength [$middle getITerms]] == 1 && ![llength [$middle getBTerms]]} {
        odb::dbInst_destroy $inverter
        odb::dbNet_destroy $middle
    }
    incr folded
}
puts "ports: $folded output buffers folded with their inverters"

# clock tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_sink_slew $clock_sink_slew -useful_skew $clock_useful_skew
set_propagated_clock [all_clocks]

# Port delays count from the mean arrival at the registers, which only now
# exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $build/synth/synth.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# timing repair
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/cts/cts.odb
