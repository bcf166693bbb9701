# xru_top global route and timing repair on its estimates

source [file dirname [info script]]/top_settings.tcl
set out $build/global_route

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_lef $part_lef
read_corner_libs {SS FF}
read_db $build/cts/cts.odb
set ::clock_tree_built 1
read_sdc $build/synth/synth.sdc
set_propagated_clock [all_clocks]
wire_estimates
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $repair_dont_use

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# timing repair
# Slew and load were repaired after the tree. A second pass on the global
# routes buffered most long nets anew at short spacing, and timing was worse
# after it, so only timing is repaired here.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
free_scan_controls global_routing
# The global routes read the clock at the east end's port registers about
# 45 ps later at FF than the extracted routes do, so hold repair here put
# six or more buffers on every broadcast input that the routed top does not
# need. Those inputs keep the tree stage's hold repair, and the extracted
# routes are timed in full at the end.
set_false_path -hold -from [get_ports xchg_in*]
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -from [get_ports xchg_in*]

# scan-control trees over the slew limit
# The scan controls are still free here, so their nets have slews.
# A tree's nets are found from its port through buffers and inverters.
proc scan_control_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set todo [lmap port $::scan_control_ports { [$block findBTerm $port] getNet }]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
            }
        }
    }
    return [dict values $nets]
}
proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        regsub -all {[][]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {\\&} pattern
        set pin [get_pins -quiet $pattern]
        if {[llength $pin]} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    }
    return $worst
}
set slew_goal [expr {$max_slew * (1.0 - $slew_margin / 100.0)}]
set scan_nets [scan_control_nets]
set upsized 0
for {set round 0} {$round < $scan_driver_rounds} {incr round} {
    set over 0
    set worst 0.0
    foreach net $scan_nets {
        set slew [net_worst_slew $net]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $slew_goal} continue
        incr over
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            puts [format "scan controls: %s at %.1f ps has no cell driver" [$net getName] $slew]
            continue
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_75t_[RLS])$} $master -> size suffix]} continue
        set next [lindex $scan_driver_sizes [expr {[lsearch -exact $scan_driver_sizes $size] + 1}]]
        if {$next eq "" || [lsearch -exact $scan_driver_sizes $size] < 0} {
            puts [format "scan controls: %s at %.1f ps, %s cannot grow" [$net getName] $slew $master]
            continue
        }
        replace_cell [$driver getName] $next$suffix
        incr upsized
        puts [format "scan controls: %s at %.1f ps, %s %s to %s" [$net getName] $slew [$driver getName] $master $next$suffix]
    }
    puts [format "scan controls: round %d, %d nets, %d over %.0f ps, worst %.1f ps" \
        $round [llength $scan_nets] $over $slew_goal $worst]
    if {!$over} break
}
puts "scan controls: $upsized drivers upsized"

read_sdc $build/synth/synth.sdc
set_propagated_clock [all_clocks]
detailed_placement
check_placement

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# route again over the repaired cells
global_route -congestion_report_file $out/congestion.rpt -verbose
report_wire_length -summary
estimate_parasitics -global_routing

# long wires over the slew limit
# Setup repair strings some long wires along the crowded trunk bands, whose
# placement estimate stays under the slew limit while the routed one reached
# 560 ps against 320. Electrical repair over the whole top on these routes
# buffered most long nets anew and overflowed the spine, so only the wires
# over the limit get a buffer halfway along, and every other cell stays put.
# The global routes read these slews low, so a wire that reaches a share of
# the limit there counts as over it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [string match clknet* [$net getName]]} continue
    set driver ""
    set slew 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        regsub -all {[][]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {\\&} pattern
        set pin [get_pins -quiet $pattern]
        if {[llength $pin]} { set slew [expr {max($slew, [get_property $pin slew_max])}] }
    }
    if {$driver ne "" && $slew > $slew_split_share * $max_slew} { dict set nets [$net getName] 1 }
}
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
set master [[ord::get_db] findMaster $slew_split_buffer]
set split 0
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]] || [$net isDoNotTouch]} continue
    if {[llength [lsearch -all -inline [lmap iterm $loads { [$iterm getInst] isDoNotTouch }] 1]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set load_x [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]] / [llength $loads]}]
    set load_y [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]] / [llength $loads]}]
    if {abs($load_x - $driver_x) + abs($load_y - $driver_y) < $slew_split_length * $dbu} continue
    set buffer [odb::dbInst_create $block $master slew_split_$split]
    set branch [odb::dbNet_create $block slew_split_${split}_output]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
    $buffer setPlacementStatus PLACED
    incr split
}
puts "slew: [dict size $nets] nets over the limit, $split long ones split"
global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $out/hold_paths.txt

write_db $out/global_route.odb
