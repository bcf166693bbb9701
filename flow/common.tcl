# Kit views and procs shared by the partition and the top

set platform $::env(FLOW_HOME)/platforms/asap7

# kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set flavours {RVT LVT}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Liberty issues of the kit. FF has a newer SIMPLE file, which is left out so
# that every corner is of one issue.
set lib_issues {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

proc corner_libs {corner} {
    set libs {}
    foreach flavour $::flavours {
        dict for {group issue} $::lib_issues {
            lappend libs $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$issue
        }
    }
    return $libs
}

# The clock port behind a register's clock pin, through clock gates and
# buffers, or "" for any other source.
proc register_clock {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[string match BUF* $master]} {
            set iterm [$driver findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# the die edge that a pin shape touches
proc die_edge {box die} {
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

# name-value figures, to a report and to the log
proc write_figures {file figures} {
    set channel [open $file w]
    puts $channel [join $figures \n]
    close $channel
    puts [join $figures \n]
}
