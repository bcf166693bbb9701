# Floorplan and scan targets of the placed partition (CHECK_DEF, else the placed DEF)

source [file dirname [info script]]/part_settings.tcl
set def $build/place/place.def
if {[info exists ::env(CHECK_DEF)]} { set def $::env(CHECK_DEF) }

# targets
set target_utilization 54.0
# Placement runs ahead of the clock tree and the late repairs, so it may sit
# up to 4 points under the target and 1 over.
set utilization_below 4.0
set utilization_above 1.0
set target_chains 16
set target_top_layer M6
set clock_centre_share 0.02

set failures {}
proc fail {text} { lappend ::failures $text }
proc pass {text} { puts "check: $text" }

# settings
if {$utilization_pct != $target_utilization} { fail "settings: utilization $utilization_pct%, target $target_utilization%" }
if {[lindex [split $signal_layers -] 1] ne $target_top_layer || $top_layer ne $target_top_layer} {
    fail "settings: routing up to [lindex [split $signal_layers -] 1], supply pins on $top_layer, target $target_top_layer"
}
if {$scan_chains != $target_chains} { fail "settings: $scan_chains scan chains, target $target_chains" }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }

# utilization and keep-outs
set cell_area 0.0
set outside {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend blocks [$inst getName] }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
if {$utilization < $target_utilization - $utilization_below || $utilization > $target_utilization + $utilization_above} {
    fail [format "utilization %.1f%%, allowed %.1f to %.1f%%" $utilization \
        [expr {$target_utilization - $utilization_below}] [expr {$target_utilization + $utilization_above}]]
} else {
    pass [format "utilization %.1f%% (target %.0f%%)" $utilization $target_utilization]
}
if {[llength $outside]} { fail "keep-out: [llength $outside] cells outside the core, such as [lrange $outside 0 4]" }
if {[llength $blocks]} { fail "keep-out: the partition holds blocks: [lrange $blocks 0 4]" }
foreach blockage [$block getBlockages] { fail "keep-out: a placement blockage at [[$blockage getBBox] xMin] [[$blockage getBBox] yMin]" }

# pins
proc pin_box {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend shapes $box }
    }
    return $shapes
}

set sides {}
foreach pattern $north_patterns { dict set sides $pattern north }
foreach pattern [concat $south_west_patterns [list $south_middle_pattern $clock_port] $south_east_patterns] { dict set sides $pattern south }
foreach pattern $west_patterns { dict set sides $pattern west }
set keepout [expr {round($corner_keepout * $dbu)}]
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes [pin_box $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne $target_top_layer} { lappend wrong "$name on [[$box getTechLayer] getName]" }
        }
        continue
    }
    incr signal_pins
    set side ""
    dict for {pattern edge} $sides {
        if {[string match $pattern $name]} { set side $edge; break }
    }
    if {$side eq "" || [llength $boxes] != 1} { lappend wrong "$name has no side or [llength $boxes] shapes"; continue }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set edge [die_edge $box $die]
    if {$edge ne $side} { lappend wrong "$name on the $edge edge, not $side"; continue }
    if {$side eq "west"} {
        set allowed [list $horizontal_pin_layer]
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
        set length [$die dy]
    } else {
        set allowed $vertical_pin_layers
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
        set length [$die dx]
    }
    if {$layer ni $allowed} { lappend wrong "$name on $layer" }
    if {$along < $keepout || $along > $length - $keepout} { lappend wrong "$name within $corner_keepout um of a corner" }
    dict set centre $name $along
}
if {[llength $wrong]} {
    fail "pins: [llength $wrong] misplaced, such as [join [lrange $wrong 0 4] {; }]"
} else {
    pass "pins: $signal_pins signal pins on their sides and layers, supply pins on $target_top_layer"
}

# clock pin at the middle of the south edge
set middle [expr {[$die dx] / 2.0}]
if {abs([dict get $centre $clock_port] - $middle) > $clock_centre_share * [$die dx]} {
    fail [format "pins: %s at %.2f um, middle at %.2f um" $clock_port [um [dict get $centre $clock_port]] [um $middle]]
}

# exchange pins interleaved by bit: bit j of buses 0 to 15, then j+1
set exchange {}
dict for {name along} $centre {
    if {[regexp {^xchg_in\[(\d+)\]$} $name -> index]} { lappend exchange [list $along $index] }
}
set previous -1
set order_faults 0
foreach entry [lsort -integer -index 0 $exchange] {
    set index [lindex $entry 1]
    set rank [expr {($index % 72) * 16 + $index / 72}]
    if {$rank != $previous + 1} { incr order_faults }
    set previous $rank
}
if {$order_faults || [llength $exchange] != 1152} {
    fail "pins: xchg_in has [llength $exchange] pins and $order_faults breaks in the interleaved order"
} else {
    pass "pins: xchg_in interleaved by bit, $clock_port at the middle of the south edge"
}

# routing layers
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
}
if {[llength $high]} {
    fail "routing: wires above $target_top_layer on [lsort -unique $high]"
} else {
    pass "routing: nothing above $target_top_layer"
}

# scan: every flop swapped and on exactly one chain
# Chain i starts at scan_in[i].
proc chain_start {chain} {
    set start [$::block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        fail "scan: scan_in\[$chain\] is open"
        return ""
    }
    return [$start getNet]
}
source [file dirname [info script]]/chain_trace.tcl
if {[llength $lengths] == $target_chains} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > $target_chains} { fail "scan: chains of $shortest to $longest flops" }
    if {!$unchained && ![llength $plain]} {
        pass "scan: [dict size $scan_flops] SDFH flops on $target_chains chains of $shortest to $longest"
    }
}

if {[llength $failures]} {
    foreach failure $failures { puts "check: FAIL $failure" }
    exit 1
}
puts "check: floorplan and scan targets met"
