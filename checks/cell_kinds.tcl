# Cells that the top's flow added after synthesis, by kind

set odb $::env(CHECK_TOP_ODB)
set netlist $::env(CHECK_TOP_SYNTH_NETLIST)
foreach file [list $odb $netlist] {
    if {![file readable $file]} {
        puts "check: FAIL cannot run, missing $file"
        exit 1
    }
}

# synthesized instances
# Escaped names end at the first space. The database keeps the bus brackets
# of these names escaped, so both sides are compared without the backslashes.
set synthesized [dict create]
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\w+)\s+\\?(\S+)\s*\($} $line -> master name] && $master ne "module"} {
        dict set synthesized $name 1
    }
}
close $channel
if {[dict size $synthesized] == 0} {
    puts "check: FAIL cannot run, no instances in $netlist"
    exit 1
}

read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check: FAIL cannot run, no block in $odb"
    exit 1
}

# Name patterns of the flow's own cells and of the repair commands. Every
# added cell must match one of them, or be a tie cell or part of a scan
# control's tree, so a stage that starts adding cells under a new name
# fails this report until its kind is known.
set kinds {
    clock_tree  {^clkbuf_ ^u_part[0-9]+_clock_delay[0-9]+$ ^axi_clk_delay[0-9]+$ ^u_ret[0-9]+_sram_clock$}
    broadcast   {_trunk_east$ _trunk[0-9]+$ _relay[0-9]+$ _drop[0-9]+_(upper|lower)$}
    ports       {^input[0-9]+$ ^output[0-9]+$}
    scan        {^scan_lockup_[0-9]+$ ^scan_en_buffer[0-9]*$}
    hold        {^hold[0-9]+$}
    slew        {^slew_split_[0-9]+$}
    electrical  {^max_length[0-9]+$ ^load_slew[0-9]+$}
    setup       {^rebuffer[0-9]+$}
    column      {_column[0-9]+$}
}
set titles {
    clock_tree  "clock tree"
    broadcast   "broadcast repeaters"
    ports       "port buffers"
    electrical  "electrical repair"
    setup       "setup repair"
    hold        "hold buffers"
    slew        "long-wire slew buffers"
    scan        "scan"
    tie         "tie cells"
    column      "other: column buffers of high-fanout nets"
}

set kind_of [dict create]
set unknown {}
set kept 0
set physical 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
        continue
    }
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {[dict exists $synthesized $name]} {
        incr kept
        continue
    }
    set found ""
    if {[string match TIE* $master]} {
        set found tie
    } else {
        foreach {kind patterns} $kinds {
            foreach pattern $patterns {
                if {[regexp $pattern $name]} {
                    set found $kind
                    break
                }
            }
            if {$found ne ""} break
        }
    }
    if {$found eq ""} {
        lappend unknown $name
        continue
    }
    dict set kind_of [$inst getName] $found
}

# scan control trees
# Repair buffers the scan enable and scan mode nets like any other, so the
# repair buffers behind those ports count as scan.
set nets {}
foreach port {scan_en scan_mode} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "check: FAIL cannot run, no net on port $port"
        exit 1
    }
    lappend nets [$bterm getNet]
}
set scan_tree 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![dict exists $kind_of [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
        if {[dict get $kind_of [$inst getName]] in {electrical setup}} {
            dict set kind_of [$inst getName] scan
            incr scan_tree
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}

# table
set counts [dict create]
set prefixes [dict create]
dict for {name kind} $kind_of {
    dict incr counts $kind
    dict incr prefixes "[regsub -all {\d+} [string map {\\[ [ \\] ]} $name] #] $kind"
}
foreach name $unknown {
    dict incr prefixes "[regsub -all {\d+} $name #] none"
}
set added [dict size $kind_of]
set gone [expr {[dict size $synthesized] - $kept}]
puts [format "cell_kinds: %s, %d cells without %d taps and fill" $odb [expr {$kept + $added + [llength $unknown]}] $physical]
puts [format "cell_kinds: %d of %d synthesized cells kept, %d no longer in the layout" $kept [dict size $synthesized] $gone]
puts [format "cell_kinds: %d repair buffers sit in the scan_en and scan_mode trees" $scan_tree]
puts [format "%-44s %7s %7s" kind cells share]
set figures {}
dict for {kind title} $titles {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    puts [format "%-44s %7d %6.1f%%" $title $count [expr {$added ? 100.0 * $count / $added : 0}]]
    lappend figures [format "FIGURE added_cells_%s %d" $kind $count]
}
puts [format "%-44s %7d" added $added]
puts [join $figures \n]
puts [format "FIGURE added_cells %d" $added]

foreach {prefix count} [lsort -stride 2 -index 1 -integer -decreasing $prefixes] {
    puts "cell_kinds: prefix [lindex $prefix 0] [lindex $prefix 1] $count"
}

if {[llength $unknown]} {
    puts [format "check: FAIL %d added cells fall into no kind, such as %s" [llength $unknown] [join [lrange $unknown 0 9] {, }]]
    exit 1
}
if {$added == 0} {
    puts "check: FAIL no added cells found, so the netlist is not the synthesis of $odb"
    exit 1
}
