# Scan chains traced from the level's chain_start nets to the scan_out ports

# scan flops, plain flops and lock-up latches
set scan_flops {}
set lockup_latches {}
set plain {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops $name 0
    } elseif {[string match DLL* $master]} {
        dict set lockup_latches $name 0
    } elseif {[regexp {^(DFF|SDFL|DHL)} $master] && ![string match $plain_flops $name]} {
        lappend plain $name
    }
}
if {[llength $plain]} { fail "scan: [llength $plain] flops without scan, such as [lrange $plain 0 4]" }

# The loads of a net through buffers and inverters: scan flops on PIN,
# lock-up latches, partitions' scan inputs and the scan outputs.
proc scan_loads {net pin} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set mterm [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } elseif {[string match SDFH* $master] && $mterm eq $pin} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $mterm eq "D"} {
                lappend found [list latch $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $mterm]} {
                lappend found [list partition "[$inst getName]/$mterm"]
            }
        }
    }
    return $found
}

# A lock-up latch on the launching flop's clock must stand wherever a chain
# changes clock.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [chain_start $chain]
    if {$net eq ""} continue
    set length 0
    set clock ""
    set held ""
    set ended ""
    set last ""
    while {$ended eq ""} {
        set loads [scan_loads $net SI]
        if {![llength $loads]} { set ended "an open net"; break }
        if {[llength $loads] > 1} { set ended "a fork into [llength $loads] loads"; break }
        lassign [lindex $loads 0] kind target
        if {$kind eq "latch"} {
            set held [register_clock [$target findITerm CLK]]
            if {$held ne $clock} { set ended "a lock-up latch on $held after a $clock flop"; break }
            dict set lockup_latches [$target getName] 1
            set net [[$target findITerm Q] getNet]
        } elseif {$kind eq "flop"} {
            set name [$target getName]
            if {[dict get $scan_flops $name]} { set ended "a loop at $name"; break }
            dict set scan_flops $name 1
            set next [register_clock [$target findITerm CLK]]
            if {$clock ne "" && $next ne $clock && $held ne $clock} {
                set ended "a change from $clock to $next at $name without a lock-up latch"
                break
            }
            set clock $next
            set held ""
            set last $name
            incr length
            set net [[$target findITerm QN] getNet]
            if {$net eq "NULL"} { set ended "an open QN at $name" }
        } elseif {$kind eq "port"} {
            set ended $target
        } else {
            set ended "partition pin $target"
        }
    }
    if {$ended ne "scan_out\[$chain\]"} { fail "scan: chain $chain ends in $ended after $length flops" }
    # A synchronizer's first stage may feed nothing but its second stage.
    if {[string match *sync.stage1* $last]} { fail "scan: chain $chain ends on the synchronizer's first stage $last" }
    lappend lengths $length
}

# scan enable and flops off the chains
set enabled [llength [scan_loads [[$block findBTerm scan_en] getNet] SE]]
if {$enabled != [dict size $scan_flops]} { fail "scan: scan_en reaches $enabled of [dict size $scan_flops] scan flops" }
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} { fail "scan: $unchained scan flops on no chain" }
set latches [llength [lsearch -all [dict values $lockup_latches] 1]]
set loose [expr {[dict size $lockup_latches] - $latches}]
if {$loose} { fail "scan: $loose latches on no chain" }
