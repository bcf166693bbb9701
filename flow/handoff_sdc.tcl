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
# at_mean_arrival picked, nearest the mean arrival at this corner. A bare
# OpenSTA session may not see that register's rising arrival: in shift mode
# scan_en holds the test enable of the clock gates ahead of the TDR and of the
# AXI read data at 1, and OpenSTA then passes no rising edge through them, so
# every budget against those registers lost its paths there (the TAP's and
# the AXI ports' paths in shift mode). Each budget is therefore written as a number against the
# clock alone: an input's delay gains the register's arrival and an output's
# loses it, the late arrival for -max and the early one for -min, which is
# how the timer counts a reference pin at both ends of a path (seen in its
# path reports: at TT on the 1.2 layout, 344.0 ps for -max and 297.7 ps for
# -min at the same reference register, on inputs and outputs alike).
proc rising_arrival {clock pin} {
    with_output_to_variable report [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} { error "no rising $clock arrival at $pin" }
    return [list $early $late]
}
set references {}
set lines {}
set raw [open $out.raw]
while {[gets $raw line] >= 0} {
    if {[regexp {^\s*source\s} $line]} {
        error "write_sdc kept a source line: $line"
    }
    if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} continue
    if {[regexp {^set_(input|output)_delay (\S+) (.*)-clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
            $line -> kind delay before clock middle pin after]} {
        dict set references $clock $pin
        lassign [rising_arrival $clock $pin] early late
        set sides {}
        if {[string match "* -max *" " $middle $after "]} { lappend sides max }
        if {[string match "* -min *" " $middle $after "]} { lappend sides min }
        if {![llength $sides]} { error "budget without -min or -max: $line" }
        if {[llength $sides] > 1} { error "budget with both -min and -max: $line" }
        set side [lindex $sides 0]
        if {$kind eq "input"} {
            set shift [expr {$side eq "max" ? $late : $early}]
        } else {
            set shift [expr {-($side eq "max" ? $late : $early)}]
        }
        set line [format "set_%s_delay %.4f %s-clock \[get_clocks {%s}\]%s%s" \
            $kind [expr {$delay + $shift}] $before $clock $middle $after]
    }
    if {[string match "*-reference_pin*" $line]} { error "a budget kept its reference pin: $line" }
    lappend lines $line
}
close $raw

set channel [open $out w]
puts $channel "# xru_top, mode $mode, corner $corner (ps, fF)"
puts $channel "# Port budgets include the clock arrival at these registers (early:late), as the timer measured it on the routed unit:"
dict for {clock pin} $references {
    lassign [rising_arrival $clock $pin] early late
    puts $channel "#   $clock $pin $early:$late ps"
}
puts $channel "set_units -time ps -capacitance fF"
puts $channel [join $lines \n]
close $channel
file delete $out.raw
puts "handoff: $mode $corner reference registers [dict size $references]"
