# Holds the placed top and the flow's settings to the floorplan targets.
# Reads CHECK_DEF if set, else the placed DEF; exits 1 if any group fails.

source [file dirname [info script]]/top_settings.tcl
set def $build/place/place.def
if {[info exists ::env(CHECK_DEF)]} { set def $::env(CHECK_DEF) }
set config signoff/xru_top.toml
if {[info exists ::env(CHECK_CONFIG)]} { set config $::env(CHECK_CONFIG) }

# targets
set target_channel 10.0
set target_top_layer M7
set target_supply_layer M9
set target_pin_channel 8.0
set target_bump_pitch 50.0
set target_chains 16
set lane_count 16
set lanes_per_partition 2

set failures {}
proc fail {text} { lappend ::failures $text; puts "check: FAIL $text" }
proc pass {text} { puts "check: $text" }

# settings
set signal_top [lindex [split $signal_layers -] 1]
if {$signal_top ne $target_top_layer || $top_layer ne $target_top_layer} {
    fail "settings: signals route up to $signal_top and $top_layer, target $target_top_layer"
} elseif {$top_supply_layer ne $target_supply_layer} {
    fail "settings: supply on $top_supply_layer, target $target_supply_layer"
} elseif {$channel > $target_channel || $sram_pin_channel < $target_pin_channel || $row_halo_x < $sram_pin_channel} {
    fail "settings: channel $channel um, SRAM pin channel $sram_pin_channel um, row halo $row_halo_x um"
} elseif {$bump_pitch != $target_bump_pitch} {
    fail "settings: bump pitch $bump_pitch um, target $target_bump_pitch um"
} elseif {$scan_chains != $target_chains} {
    fail "settings: $scan_chains scan chains, target $target_chains"
} else {
    pass "settings: signals to $target_top_layer, supply to $target_supply_layer, channels of $channel um"
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_lef $part_lef
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { expr {$value / double($::dbu)} }
proc index_of {inst} { regexp {(\d+)} [$inst getName] -> index; return $index }

set parts {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $part_master} { lappend parts $inst }
    if {$master eq $sram_master} { lappend srams $inst }
}
set columns [expr {[llength $parts] / 2}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

# partitions
# The lower row is mirrored about x and the upper row drawn as is, so the
# south edge of every partition faces the spine.
set wrong {}
set rows {lower {} upper {}}
foreach inst $parts {
    set index [index_of $inst]
    set box [$inst getBBox]
    set row [expr {$index < $columns ? "lower" : "upper"}]
    set want [expr {$row eq "lower" ? "MX" : "R0"}]
    set below [expr {[$box yMax] <= $middle}]
    if {[$inst getOrient] ne $want} { lappend wrong "[$inst getName] is [$inst getOrient], not $want" }
    if {$below != ($row eq "lower")} { lappend wrong "[$inst getName] is in the wrong row" }
    dict lappend rows $row [list [$box xMin] [$box xMax] [$inst getName] $index]
}
set gaps {}
foreach row {lower upper} {
    set ordered [lsort -integer -index 0 [dict get $rows $row]]
    set previous ""
    foreach entry $ordered {
        lassign $entry left right name index
        if {$previous ne ""} {
            lassign $previous last_left last_right last_name last_index
            set gap [um [expr {$left - $last_right}]]
            lappend gaps $gap
            if {$gap > $target_channel || $gap < 0} { lappend wrong [format "%s to %s is %.2f um" $last_name $name $gap] }
            if {$index != $last_index + 1} { lappend wrong "$name does not follow $last_name west to east" }
        }
        set previous $entry
    }
}
if {[llength $parts] != 8 || [llength $wrong]} {
    fail "partitions: [llength $parts] placed, [join [lrange $wrong 0 4] {; }]"
} else {
    pass [format "partitions: lower row MX, upper row R0, channels %.2f to %.2f um" \
        [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
}

# SRAM pairs
# Upright only (R0 with pins west for the lower partition, MY with pins east
# for the upper one), back to back within their column.
set wrong {}
set pairs {}
foreach inst $srams {
    set index [index_of $inst]
    set box [$inst getBBox]
    set want [expr {$index < $columns ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} { lappend wrong "[$inst getName] is [$inst getOrient], not $want" }
    dict set pairs [expr {$index % $columns}] $want [list [$box xMin] [$box xMax] [$box yMin]]
}
dict for {column pair} $pairs {
    if {![dict exists $pair R0] || ![dict exists $pair MY]} continue
    lassign [dict get $pair R0] left_min left_max left_y
    lassign [dict get $pair MY] right_min right_max right_y
    if {$left_max != $right_min || $left_y != $right_y} { lappend wrong "pair $column does not stand back to back" }
}
if {[llength $srams] != 8 || [llength $wrong]} {
    fail "SRAMs: [llength $srams] placed, [join [lrange $wrong 0 4] {; }]"
} else {
    pass "SRAMs: four upright pairs, west-facing R0 and east-facing MY"
}

# macros inside the die, apart and placed
set wrong {}
set macros [concat $parts $srams]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { lappend wrong "[$inst getName] is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend wrong "[$inst getName] leaves the die"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend wrong "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {[llength $wrong]} {
    fail "macros: [join [lrange $wrong 0 4] {; }]"
} else {
    pass "macros: [llength $macros] fixed inside the die, none overlapping"
}

# keep-outs
# No cell may stand in a channel between partitions or in an SRAM's pin
# channel, and no row may reach into either.
set keepouts {}
foreach row {lower upper} {
    set ordered [lsort -integer -index 0 [dict get $rows $row]]
    for {set i 1} {$i < [llength $ordered]} {incr i} {
        set left [lindex $ordered [expr {$i - 1}]]
        set right [lindex $ordered $i]
        set inst [$block findInst [lindex $right 2]]
        set box [$inst getBBox]
        lappend keepouts [list [lindex $left 1] [$box yMin] [lindex $right 0] [$box yMax] "channel before [lindex $right 2]"]
    }
}
set reach [expr {round($target_pin_channel * $dbu)}]
foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        lappend keepouts [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax] "pin channel of [$inst getName]"]
    } else {
        lappend keepouts [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax] "pin channel of [$inst getName]"]
    }
}
proc overlaps {box area} {
    lassign $area x1 y1 x2 y2
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}
set wrong {}
foreach area $keepouts {
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $area]} { lappend wrong "a row in the [lindex $area 4]"; break }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $keepouts {
        if {[overlaps $box $area]} { lappend wrong "[$inst getName] in the [lindex $area 4]" }
    }
}
if {[llength $wrong]} {
    fail "keep-outs: [llength $wrong] intrusions, such as [join [lrange $wrong 0 4] {; }]"
} else {
    pass "keep-outs: [llength $keepouts] channels free of rows and cells"
}

# pins
set sides {}
foreach pattern $east_patterns { dict set sides $pattern east }
foreach pattern [concat $west_patterns [list $clock_port]] { dict set sides $pattern west }

# A tile bus holds its 16 lanes in equal fields, so the bit gives the lane
# and the lane its partition.
set widths {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(tile_\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} { dict incr widths $base }
}
set part_span {}
foreach inst $parts { dict set part_span [index_of $inst] [$inst getBBox] }

set wrong {}
set checked 0
set spine_bottom 0
set spine_top [$die yMax]
foreach inst $parts {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {[llength $boxes] != 1} { lappend wrong "$name has [llength $boxes] shapes"; continue }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set edge [die_edge $box $die]
    incr checked
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $target_top_layer] getRoutingLevel]} {
        lappend wrong "$name on $layer"
    }
    if {[regexp {^(tile_\w+)(?:\[(\d+)\])?$} $name -> base bit]} {
        if {$bit eq ""} { set bit 0 }
        set width [expr {[dict exists $widths $base] ? [dict get $widths $base] : 1}]
        set partition [expr {($bit / ($width / $lane_count)) / $lanes_per_partition}]
        set want [expr {$partition < $columns ? "south" : "north"}]
        set span [dict get $part_span $partition]
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$edge ne $want} { lappend wrong "$name on the $edge edge, not $want"; continue }
        if {$along < [$span xMin] || $along > [$span xMax]} { lappend wrong "$name is not over u_part$partition" }
        continue
    }
    set side ""
    dict for {pattern edge_name} $sides {
        if {[string match $pattern $name]} { set side $edge_name; break }
    }
    if {$side eq ""} { lappend wrong "$name has no side"; continue }
    if {$edge ne $side} { lappend wrong "$name on the $edge edge, not $side"; continue }
    if {$side eq "west"} {
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$along < $spine_bottom || $along > $spine_top} { lappend wrong "$name is outside the spine" }
    }
}
set clock_pin [lindex [[$block findBTerm $clock_port] getBPins] 0]
set clock_box [lindex [$clock_pin getBoxes] 0]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
if {abs($clock_y - $spine_middle) > round(2.0 * $dbu)} {
    lappend wrong [format "%s at %.2f um, spine middle at %.2f um" $clock_port [um $clock_y] [um $spine_middle]]
}
if {[llength $wrong]} {
    fail "pins: [llength $wrong] misplaced, such as [join [lrange $wrong 0 4] {; }]"
} else {
    pass "pins: $checked signal pins on their sides, tile pins over their partitions, $clock_port at the spine's middle"
}

# routing layers
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName]; break }
    }
}
if {[llength $high]} {
    fail "routing: signal wires above $target_top_layer on [lrange [lsort -unique $high] 0 4]"
} else {
    pass "routing: no signal wire above $target_top_layer"
}

# supply straps and bumps
# Every bump of the sign-off configuration must land on an M9 strap of its
# own net, and both nets must reach M9.
set straps {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq $target_supply_layer} {
                dict lappend straps [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set stream [open $config]
set text [read $stream]
close $stream
set sources {}
set net ""
foreach line [split $text \n] {
    if {[regexp {^sources\.(\w+)\s*=} $line -> net]} continue
    if {[regexp {^\]} $line]} { set net ""; continue }
    if {$net eq ""} continue
    foreach {point layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line] {
        lappend sources [list $net $layer $x $y]
    }
}
set wrong {}
foreach net {VDD VSS} {
    if {![dict exists $straps $net]} { lappend wrong "$net has no $target_supply_layer strap" }
}
foreach source $sources {
    lassign $source net layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set landed 0
    if {$layer eq $target_supply_layer && [dict exists $straps $net]} {
        foreach strap [dict get $straps $net] {
            lassign $strap x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set landed 1; break }
        }
    }
    if {!$landed} { lappend wrong "$net source at [um $x] [um $y] on $layer misses its straps" }
}
if {![llength $sources]} { lappend wrong "$config gives no supply sources" }
if {[llength $wrong]} {
    fail "supply: [join [lrange $wrong 0 4] {; }]"
} else {
    pass "supply: VDD and VSS on $target_supply_layer, [llength $sources] bump feed points on their straps"
}

# scan
# Every flop but the TDR's is a scan flop on exactly one of the 16 chains.
# Top chain i runs from the last partition's scan_out[i] pin to the unit's
# scan_out[i], and a lock-up latch on the launching flop's clock stands
# wherever the chain changes clock. Partition 0 still takes scan_in[i].
proc chain_start {chain} {
    foreach part $::parts {
        set out [[$part findITerm "scan_out\[$chain\]"] getNet]
        if {$out eq "NULL"} continue
        if {![llength [lsearch -all -index 0 [scan_loads $out SI] partition]]} { return $out }
    }
    fail "scan: no partition's scan_out\[$chain\] leaves the partitions"
    return ""
}
source [file dirname [info script]]/chain_trace.tcl
if {[llength $lengths] == $scan_chains} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest > 1.25 * $shortest} { fail "scan: chains of $shortest to $longest flops" }
    if {!$unchained && ![llength $plain]} {
        pass "scan: [dict size $scan_flops] SDFH flops on $scan_chains chains of $shortest to $longest, $latches lock-up latches"
    }
}

if {[llength $failures]} {
    puts "check: [llength $failures] groups failed"
    exit 1
}
puts "check: floorplan targets met"
