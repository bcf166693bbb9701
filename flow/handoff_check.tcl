# Handed-off views in a bare OpenSTA session: Liberty and netlist, with the SPEF, SDC or activity given

set design $::env(CHECK_DESIGN)
foreach {name variable} {sdc_files CHECK_SDC spef CHECK_SPEF activity CHECK_ACTIVITY} {
    set $name [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
}
set failures {}

proc finish {failures passed} {
    if {[llength $failures]} {
        foreach failure $failures { puts "check: FAIL $failure" }
        exit 1
    }
    puts "check: PASS $passed"
    exit 0
}

# No outside file or procedure may be needed to read the constraints.
foreach sdc $sdc_files {
    set channel [open $sdc]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*source\s} $line] || [regexp {at_mean_arrival|mean_clock_arrival} $line]} {
            lappend failures "$sdc line $number needs a file or procedure outside the SDC: [string range $line 0 80]"
        }
    }
    close $channel
}
if {[llength $failures]} { finish $failures "" }

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $design

# Reference: the mode's own constraints, with sign-off's SDC procedures, in
# this same timer. The budgets' reference register is measured on the parasitics,
# so the SPEF is read before the SDC and again after it, for set_load.
if {[info exists ::env(CHECK_REFERENCE_SDC)]} {
    set ::clock_tree_built 1
    read_spef $spef
    foreach sdc $::env(CHECK_REFERENCE_SDC) { read_sdc $sdc }
    set_propagated_clock [all_clocks]
    read_spef $spef
    puts [format "REFERENCE setup %.3f hold %.3f" [worst_slack -max] [worst_slack -min]]
    exit 0
}

# Every pin and port must have an entry in the activity file, and every entry
# must hold on its pin or port. Flops' internal state pins have none.
if {$activity ne ""} {
    source $activity
    set entries [array size ::so::activity]
    set annotated 0
    set objects 0
    foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
        if {[get_property $object direction] ne "internal"} { incr objects }
        if {[lindex [get_property $object activity] 2] eq "user"} { incr annotated }
    }
    puts "FIGURE activity_entries $entries"
    puts "FIGURE activity_annotated $annotated"
    puts "FIGURE activity_pins_and_ports $objects"
    if {$entries == 0 || $annotated != $entries} {
        lappend failures "$annotated pins and ports take activity from the $entries entries of $activity"
    }
    if {$entries != $objects} {
        lappend failures "$activity has $entries entries for the $objects pins and ports of $design"
    }
}

# Every warning while the SDC is read fails the check, since each one is
# about a constraint that was dropped or matched nothing.
foreach sdc $sdc_files {
    if {[catch {with_output_to_variable text [list read_sdc $sdc]} error]} {
        lappend failures "$sdc does not read: $error"
        continue
    }
    foreach line [split $text \n] {
        if {[regexp -nocase {warning|error} $line]} { lappend failures "$sdc: [string trim $line]" }
    }
}
if {$spef eq ""} { finish $failures "$design netlist, Liberty and activity read alone" }
read_spef $spef

# parasitics of every loaded net
# The unit's unread inputs (listed in its sign-off configuration) drive no
# wire, so the SPEF has nothing for them.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    lappend failures "report_parasitic_annotation gave no count of unannotated drivers"
} else {
    set loaded {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        if {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } elseif {[llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        } else {
            lappend loaded $name
            continue
        }
        # An output pin left open has a null net, and no wire to extract.
        if {$net eq "NULL"} continue
        if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    puts "FIGURE unannotated_drivers $count"
    if {[llength $loaded]} { lappend failures "[llength $loaded] loaded nets have no parasitics, first [lindex $loaded 0]" }
}
if {![llength $sdc_files]} { finish $failures "$design netlist, Liberty and SPEF read alone" }

# power of the level's own cells by group against sign-off's figures, where
# they are given (CHECK_POWER_MW: sequential, combinational and clock, in mW)
if {[info exists ::env(CHECK_POWER_MW)]} {
    with_output_to_variable report { report_power -digits 6 }
    set tolerance $::env(CHECK_POWER_TOLERANCE_PCT)
    set own 0.0
    set expected_own 0.0
    foreach group {Sequential Combinational Clock} expected $::env(CHECK_POWER_MW) {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)\\s" $report -> watts] || ![string is double -strict $watts]} {
            lappend failures "report_power gave no total for the group $group"
            continue
        }
        set mw [expr {1e3 * $watts}]
        set own [expr {$own + $mw}]
        set expected_own [expr {$expected_own + $expected}]
        puts [format "FIGURE power_%s_mw %.3f (sign-off %.3f)" [string tolower $group] $mw $expected]
        if {abs($mw - $expected) > $tolerance / 100.0 * $expected} {
            lappend failures [format "%s power is %.3f mW, sign-off's %.3f mW" $group $mw $expected]
        }
    }
    puts [format "FIGURE power_own_cells_mw %.3f (sign-off %.3f)" $own $expected_own]
    finish $failures [format "the activity gives the level's own cells %.2f mW, within %s%% of sign-off's in each group" $own $tolerance]
}

# worst slack against the reference session, with sign-off's beside it
# OpenSTA can differ from sign-off's timer, so the SDC is judged against the
# same timer reading the mode's own constraints.
set tolerance $::env(CHECK_TOLERANCE_PS)
foreach {name delay expected signoff} [list setup max $::env(CHECK_SETUP_PS) $::env(CHECK_SIGNOFF_SETUP_PS) \
        hold min $::env(CHECK_HOLD_PS) $::env(CHECK_SIGNOFF_HOLD_PS)] {
    set slack [worst_slack -$delay]
    puts [format "FIGURE %s_slack_ps %.1f (own constraints %.1f, sign-off %.1f)" $name $slack $expected $signoff]
    if {abs($slack - $expected) > $tolerance} {
        lappend failures [format "worst %s slack is %.1f ps, %.1f ps with the mode's own constraints" $name $slack $expected]
    }
}
finish $failures "[join $sdc_files] reads alone, slack within $tolerance ps of the mode's own constraints"
