# Fill, DEF, netlist, route checks and figures of the routed level

set out $build/final
file mkdir $out/report

# fill
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# views
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $out/$design.v

# route checks
drt::check_drc -output_file $out/report/drc.rpt
set drc_count 0
set channel [open $out/report/drc.rpt]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} { incr drc_count }
}
close $channel

report_wire_length -summary > $out/report/wire_length.txt

# figures
# Utilization counts cells and macros over the core, without taps and fill.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $fill_cells} {
        incr fill
    } elseif {[$master getName] ne $tap_master} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
write_figures $out/report/layout.txt [list \
    [format "drc %d" $drc_count] \
    [format "cells %d" $cells] \
    [format "fill_cells %d" $fill] \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
