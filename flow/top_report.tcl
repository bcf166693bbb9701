# xru_top placed timing at SS, with the checks that stop the flow

source [file dirname [info script]]/top_settings.tcl
set out $build/place/report
file mkdir $out

read_views
read_db $build/place/place.odb
wire_estimates
set_routing_layers -signal $signal_layers

source [file dirname [info script]]/placed_checks.tcl

# supply shapes off the grid
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $out/grid_$net.rpt]} { error "supply: $net has shapes apart from its grid, see $out/grid_$net.rpt" }
}

# timing
report_checks -path_delay max -group_path_count 20 -digits 1 -fields {slew cap fanout} > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
file delete $out/setup_by_clock.txt
foreach clock {core_clk axi_clk tck} {
    report_checks -path_delay max -to [get_clocks $clock] -digits 1 >> $out/setup_by_clock.txt
}

# figures
# Utilization counts cells, taps and macros over the core, as sign-off does.
set dbu [$block getDbUnitsPerMicron]
proc area {master} { expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)} }
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set taps 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        incr macros
    } elseif {[$master getName] eq $tap_master} {
        set tap_area [expr {$tap_area + [area $master]}]
        incr taps
    } else {
        set cell_area [expr {$cell_area + [area $master]}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set die [$block getDieArea]
write_figures $out/figures.txt [list \
    [format "wns_ps %.1f" [expr {min(0.0, [worst_slack -max])}]] \
    [format "tns_ps %.1f" [total_negative_slack -max]] \
    [format "hold_ps %.1f" [worst_slack -min]] \
    [format "die_um %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
    [format "cells %d" $cells] \
    [format "taps %d" $taps] \
    [format "macros %d" $macros] \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    [format "row_utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]]

# where the top's units stand
# Cells keep their module's prefix from synthesis; repair buffers have none.
set units {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_[a-z_]+)\d*\.} [$inst getName] -> unit]} continue
    lassign [$inst getLocation] x y
    dict lappend units $unit [list $x $y]
}
set channel [open $out/units.txt w]
puts $channel "unit\tcells\tx_um\ty_um"
dict for {unit places} $units {
    set sum_x 0
    set sum_y 0
    foreach place $places {
        lassign $place x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $places]
    puts $channel [format "%s\t%d\t%.1f\t%.1f" $unit $count [expr {$sum_x / double($count) / $dbu}] [expr {$sum_y / double($count) / $dbu}]]
}
close $channel
