# xru_top SDC of one mode (HANDOFF_MODE) at one corner (HANDOFF_CORNER) that reads without sign-off's SDC procedures

source [file dirname [info script]]/top_settings.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
set out $::env(HANDOFF_OUT)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_lef $part_lef
foreach lib [corner_libs $corner] { read_liberty $lib }
read_liberty $sram_lib
read_liberty [part_lib $corner]
read_db $build/final/$design.odb
set ::clock_tree_built 1

# The port budgets take their reference register from the clock arrivals on
# these parasitics, so the SPEF is read before the SDC. It is read again after
# it, because a set_load that follows read_spef is timed wrongly until then.
read_spef $spef
foreach sdc $::env(HANDOFF_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
read_spef $spef

write_sdc $out.raw

# The timer writes each budget against the register clock pin that
# at_mean_arrival picked, nearest the mean arrival at this corner, so the SDC
# needs no outside procedure.
set references {}
set lines {}
set raw [open $out.raw]
while {[gets $raw line] >= 0} {
    if {[regexp {^\s*source\s} $line]} {
        error "write_sdc kept a source line: $line"
    }
    if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} continue
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin
    }
    lappend lines $line
}
close $raw

set channel [open $out w]
puts $channel "# xru_top, mode $mode, corner $corner (ps, fF)"
puts $channel "# Port budgets count from the clock arrival at these registers (early:late):"
dict for {clock pin} $references {
    with_output_to_variable report [list report_arrival -digits 1 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+)" $report -> arrival]} { error "no rising $clock arrival at $pin" }
    puts $channel "#   $clock $pin $arrival ps"
}
puts $channel "set_units -time ps -capacitance fF"
puts $channel [join $lines \n]
close $channel
file delete $out.raw
puts "handoff: $mode $corner reference registers [dict size $references]"
