# xru_top global placement, port buffers and repair

source [file dirname [info script]]/top_settings.tcl

read_views
read_db $build/scan/scan.odb
read_sdc $build/synth/synth.sdc
wire_estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# port buffers
# buffer_ports passes over the scan controls, which case analysis holds
# constant, so scan_en gets its buffer by hand and repair builds its tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $scan_en_buffer -net scan_en -buffer_name scan_en_buffer -net_name scan_en_tree

# fences
# A fence holds cells in a box of the core, given in um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc fence {name box insts} {
    set region [odb::dbRegion_create $::block $name]
    lassign [lmap value $box { expr {round($value * $::dbu)} }] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts "place: [llength $insts] cells fenced into $name"
}
proc unit_cells {pattern} {
    lmap cell [get_cells $pattern] { $::block findInst [get_full_name $cell] }
}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
lassign [spine_span] bottom top
set middle [expr {($bottom + $top) / 2}]

# exchange port registers
# The registers behind the exchange pins are fenced into the east end with
# their port buffers, so the top's own 424 ps and 472 ps see a short wire, and
# the spine's long wires fall into the partitions' 600 ps. The fence starts a
# gap east of the last partition column, where every outbound wire meets the
# last column's own exchange pins and the trunks leave the fence.
proc port_cells {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lappend found $inst
        if {[$master isSequential] || $depth == 0} continue
        foreach other [$inst getITerms] {
            if {$other eq $iterm || [$other getNet] eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
            if {[$other isOutputSignal] == [$iterm isOutputSignal]} continue
            lappend found {*}[port_cells [$other getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}
set ports {}
foreach port [get_ports xchg_*] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach inst [port_cells $net 2] { dict set ports [$inst getName] $inst }
}
fence east_end [list [expr {[east_end_x] + $east_gap}] 0 $die_width $die_height] [dict values $ports]

# test data register
# The TDR stands at the west end beside the TAP pins. Its paths have 20 ns,
# and without the fence it follows its START and MASK into the middle.
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
fence west_end [list $core_west [expr {$middle - 10}] [expr {$west_end - 2}] [expr {$middle + 10}]] [unit_cells u_tdr.*]

# first placement
# A placement from the fixed partitions and tile pins gives the long nets
# their loads' places and the east and west pins their order.
global_placement -skip_io -density $place_density

# core reset
# The reset's last stage drives the partitions and every register of the top.
# The placer left the gates between it and the partitions' reset pins among
# their loads near the east end, so the reset reached the west end's
# registers out and back, about 800 um. After the placement those gates go to
# the stage, and repair builds the reset's tree from there.
proc reset_path {} {
    set gates {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::part_master} continue
        set net [[$inst findITerm core_rst_n] getNet]
        while 1 {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} { error "place: [$inst getName] has an undriven reset" }
            if {[[$driver getMaster] isSequential]} break
            dict set gates [$driver getName] $driver
            set net [[$driver findITerm A] getNet]
        }
    }
    list $driver [dict values $gates]
}
set reset_stage [lindex [reset_path] 0]
set reset_nets [lmap iterm [$reset_stage getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    [$iterm getNet] getName
}]

# long nets of high fanout
# A net with more than 64 loads spread over more than half the unit (such
# as the BIST select, which reaches the collar muxes at all four SRAM pairs),
# other than the reset stage's, gets one buffer for the loads of each
# partition column, at their centre, so that repair builds short trees behind
# one trunk instead of one chain along the spine. Repair would take these buffers out again, so they are
# kept from it.
set column_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master || [$inst getOrient] ne "MX"} continue
    set box [$inst getBBox]
    lappend column_centres [expr {([$box xMin] + [$box xMax]) / 2}]
}
set spread [expr {round($die_width / 2 * $dbu)}]
set buffer_master [[ord::get_db] findMaster $column_buffer]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 65} continue
    if {[$net getName] in $reset_nets} continue
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} { set clocked 1; break }
        lappend loads $iterm
    }
    if {$clocked || [llength $loads] <= 64} continue
    set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < $spread} continue
    set groups {}
    foreach iterm $loads x $xs {
        set nearest ""
        foreach centre $column_centres {
            set distance [expr {abs($centre - $x)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $centre
                set nearest_distance $distance
            }
        }
        dict lappend groups $nearest $iterm
    }
    set column 0
    dict for {centre group} $groups {
        set name "[$net getName]_column$column"
        regsub -all {[^A-Za-z0-9_]} $name _ name
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set branch [odb::dbNet_create $block ${name}_output]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $branch
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_cells $name]
        incr column
    }
    incr split
}
puts "place: $split long nets of high fanout split by column"

# broadcast trunks
# Left to repair, a broadcast bit became one chain along each row's edge of
# the spine, twice the tracks that the spine has on M4 and M6, and a third of
# the chains fell to M2 at three times the resistance. Each bit instead runs
# as one trunk from the east end, in the band of the spine above or below the
# SRAM pairs (the one nearer its register), where M2 to M6 are all free.
# The first trunk buffer stands on the east fence level with its bit's
# register, so that the fence's edge is not crossed at one spot by a band's
# 576 trunks, and the others at each partition column and midway between,
# about 70 um apart. At a column the buffer drives the next one west
# and two drop buffers beside it, one for each row's partition pin. Repair
# would split the trunks again, so the buffers and their nets are kept from
# it, and the placer's moves of them are undone after it.
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set drop_master [[ord::get_db] findMaster $drop_buffer]
set sram_bottom $top
set sram_top $bottom
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax] / double($dbu))}]
}
set bands [list [expr {round(($bottom + $sram_bottom) / 2 * $dbu)}] [expr {round(($sram_top + $top) / 2 * $dbu)}]]
# The broadcast switches on every cycle of the virus load and takes 59% of
# the top's own power. With every trunk of a band on one line, its buffers
# stood about ten rows deep there, and that line carried the top's worst
# drop (2.3% on VDD). The bits' trunks take turns on five lines across the
# middle of the band. Eight lines over most of the band crowded out the
# spine's other cells and cost timing.
set trunk_line_step [expr {$trunk_band_share * ($sram_bottom - $bottom) * $dbu / ($trunk_lines - 1)}]
set east_x [expr {round(([east_end_x] + $east_gap) * $dbu)}]
set drop_offset [expr {round($drop_offset * $dbu)}]
proc trunk_buffer {master name source x y} {
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_output]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::kept $name
    dict set ::spots $name [list $x $y]
    return $net
}
set trunks 0
set kept {}
set spots {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 9} continue
    set taps {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $part_master || ![string match xchg_in* [[$iterm getMTerm] getName]]} continue
        regexp {(\d+)$} [$inst getName] -> index
        dict lappend taps [expr {$index % 4}] $iterm
    }
    if {[dict size $taps] != 4} continue
    regsub -all {[^A-Za-z0-9_]} [$net getName] _ stem
    # Synthesis drives each bit from the register through an inverter, which
    # the first placement left out in the spine among the partition pins. It
    # joins the east fence at its register, so the bit does not run out to
    # it and back before the trunk starts.
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set register ""
    if {![[$driver getMaster] isSequential]} {
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] isSequential]} { set register [$other getInst] }
            }
        }
    }
    if {$register ne ""} {
        $driver setLocation {*}[$register getLocation]
        if {[$driver getGroup] eq "NULL"} { [$block findGroup east_end] addInst $driver }
    }
    set driver_y [lindex [$driver getLocation] 1]
    set trunk_y [expr {round([lindex $bands [expr {$driver_y > $middle * $dbu}]] + \
        (($trunks % $trunk_lines) - ($trunk_lines - 1) / 2.0) * $trunk_line_step)}]
    set source [trunk_buffer $trunk_master ${stem}_trunk_east $net $east_x [expr {round($driver_y)}]]
    set last_x $east_x
    foreach column [lsort -integer -decreasing [dict keys $taps]] {
        set pins [dict get $taps $column]
        set x [expr {round([tcl::mathop::+ {*}[lmap iterm $pins { lindex [$iterm getAvgXY] 1 }]] / [llength $pins])}]
        set source [trunk_buffer $trunk_master ${stem}_relay$column $source [expr {($x + $last_x) / 2}] $trunk_y]
        set last_x $x
        set trunk [trunk_buffer $trunk_master ${stem}_trunk$column $source $x $trunk_y]
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set row [expr {$pin_y > $trunk_y ? "upper" : "lower"}]
            set y [expr {$row eq "upper" ? $trunk_y + $drop_offset : $trunk_y - $drop_offset}]
            # The other row's pin lies across the SRAM pairs, about 130 um
            # away. Its drop stands at the pin, so the trunk buffer drives
            # that wire and the partition pin gets a sharp edge, which its
            # input setup time follows.
            if {($row eq "upper") != ($trunk_y > $middle * $dbu)} {
                set y [expr {$row eq "upper" ? $pin_y - $drop_offset : $pin_y + $drop_offset}]
            }
            set drop [trunk_buffer $drop_master ${stem}_drop${column}_$row $trunk $x $y]
            $iterm disconnect
            $iterm connect $drop
        }
        set source $trunk
    }
    incr trunks
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets [lmap name $kept { string cat $name _output }]]
puts "place: $trunks broadcast bits run as trunks, [llength $kept] buffers"

# east and west pins, then the placement against them
pin_regions
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
    -corner_avoidance $corner_keepout -min_distance 2 -min_distance_in_tracks
global_placement -timing_driven -routability_driven -density $place_density
dict for {name spot} $spots { [$block findInst $name] setLocation {*}$spot }

# core reset gates to the stage
lassign [reset_path] reset_stage reset_gates
foreach gate $reset_gates { $gate setLocation {*}[$reset_stage getLocation] }
puts "place: [llength $reset_gates] gates of the core reset moved to [$reset_stage getName]"

# collar fail bits
# Each collar's sticky fail bit and the gates ahead of it follow their load,
# the BIST controller's status in the middle of the spine, up to 300 um from
# the comparator that sets it. The compare path is the tighter one, so the
# fail bit and its input gates go back to the centre of the collar's other
# registers, and the long wire falls into the path to the status.
proc fail_cone {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} { return {} }
    set cone {}
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set inst [$other getInst]
        if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch]} continue
        lappend cone $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend cone {*}[fail_cone $input [expr {$depth - 1}]] }
        }
    }
    return $cone
}
foreach register [unit_cells u_ret*.bist_fail*] {
    regexp {^(u_ret\d+)\.} [$register getName] -> collar
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [unit_cells $collar.*] {
        if {$inst eq $register || ![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    # The flop has only QN, so an inverter behind it gives the bit to both
    # the TDR and the sticky loop, and it moves with the flop.
    set moved [list $register]
    foreach iterm [[[$register findITerm QN] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} { lappend moved $inst }
    }
    foreach inst [fail_cone [$register findITerm D] 5] {
        lassign [$inst getLocation] x y
        if {abs($x - $centre_x) + abs($y - $centre_y) > 50 * $dbu} { lappend moved $inst }
    }
    foreach inst [lsort -unique $moved] { $inst setLocation $centre_x $centre_y }
    puts "place: [$register getName] and [expr {[llength [lsort -unique $moved]] - 1}] gates moved to its collar"
}

# scan chains
# Unit chain i runs through chain i of the eight partitions and then through
# the top's chain i to scan_out[i], so that partition 0's scan inputs stay on
# the scan_in pins, as in the RTL, and only the unit's scan outputs change.
# The timer checks every SI path in mission mode too, since the scan flop's
# Liberty has no condition on SE, so a chain may not cross the unit in one
# hop. Each top chain starts at the last partition's scan output and ends at
# its scan_out pin, both at the west end. The core_clk registers of the spine
# are cut by height into 32 strips and those of the east end into 16 slices.
# Chain i runs east along strip 2i, snakes through east slice i along the
# fence, and comes back west along strip 2i + 1. The last chain takes the
# axi_clk registers of the register file near its west end, ahead of its last
# eight core_clk flops, because a chain ending on axi_clk would give scan_out
# half a core period in mission mode. A lock-up latch on
# the launching register's clock net closes a run wherever the chain passes
# to another clock, so the next register may be clocked up to half a shift
# period late.
set east_edge [expr {round([east_end_x] * $dbu)}]
set groups [dict create east {} spine {} axi {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [register_clock [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    if {$clock eq "axi_clk"} {
        set group axi
    } elseif {$clock ne "core_clk"} {
        error "scan: [$inst getName] is clocked by '$clock'"
    } elseif {$x >= $east_edge} {
        set group east
    } else {
        set group spine
    }
    dict lappend groups $group [list $x $y $inst $clock]
}
dict for {group flops} $groups { puts "scan: [llength $flops] flops in the $group group" }
proc slices {flops count} {
    set flops [lsort -integer -index 1 $flops]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    set found {}
    for {set index 0} {$index < $count} {incr index} {
        lappend found [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    }
    return $found
}
proc snake {run} {
    set half [expr {[llength $run] / 2}]
    set lower [lsort -integer -index 0 [lrange $run 0 [expr {$half - 1}]]]
    set upper [lsort -decreasing -integer -index 0 [lrange $run $half end]]
    concat $lower $upper
}
set east_slices [slices [dict get $groups east] $scan_chains]
set spine_strips [slices [dict get $groups spine] [expr {2 * $scan_chains}]]
set segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set out [lsort -integer -index 0 [lindex $spine_strips [expr {2 * $chain}]]]
    set back [lsort -decreasing -integer -index 0 [lindex $spine_strips [expr {2 * $chain + 1}]]]
    if {$chain == $scan_chains - 1} {
        set axi [lsort -decreasing -integer -index 0 [dict get $groups axi]]
        set back [concat [lrange $back 0 end-8] $axi [lrange $back end-7 end]]
    }
    set segment [concat $out [snake [lindex $east_slices $chain]] $back]
    # A chain that ended on a synchronizer's first stage would drive scan_out
    # from it in mission mode, so the chain's last flop that is not one moves
    # to its end.
    set index [expr {[llength $segment] - 1}]
    while {$index > 0 && [string match *sync.stage1* [[lindex $segment $index 2] getName]]} { incr index -1 }
    set segment [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]
    lappend segments $segment
}
set lockup [[ord::get_db] findMaster $lockup_master]

proc lockup_after {flop name} {
    set latch [odb::dbInst_create $::block $::lockup $name]
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm D] connect [flop_output $flop]
    set net [odb::dbNet_create $::block ${name}_q]
    [$latch findITerm Q] connect $net
    $latch setLocation {*}[$flop getLocation]
    $latch setPlacementStatus PLACED
    return $net
}
proc flop_output {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$flop getName]_QN"]
        $iterm connect $net
    }
    return $net
}

# A hop between a strip that holds only the register file's flops and the
# east fence crosses the unit, and repair left it as a chain of small buffers
# that missed the core period (the scan flop's Liberty times SI in mission
# mode too). Such a hop runs through trunk buffers at the trunks' spacing, kept
# from repair like them.
set relay_master [[ord::get_db] findMaster $trunk_buffer]
set relay_spacing [expr {round($scan_relay_spacing * $dbu)}]
set relays 0
set relay_names {}
proc scan_relays {source from to} {
    lassign [$from getLocation] x1 y1
    lassign [$to getLocation] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set count [expr {$length / $::relay_spacing}]
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {double($index) / ($count + 1)}]
        set name scan_relay_$::relays
        set buffer [odb::dbInst_create $::block $::relay_master $name]
        set net [odb::dbNet_create $::block ${name}_output]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {round($x1 + $share * ($x2 - $x1))}] [expr {round($y1 + $share * ($y2 - $y1))}]
        $buffer setPlacementStatus PLACED
        lappend ::relay_names $name
        set source $net
        incr ::relays
    }
    return $source
}

set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # The buffers toward scan_out[i] take the top's chain in place of the
    # last partition's scan output, which now feeds the chain's first flop.
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set source ""
    for {set depth 0} {$depth < 8 && $source eq ""} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        if {[[[$driver getInst] getMaster] isBlock]} {
            set source $net
        } elseif {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            break
        }
    }
    if {$source eq ""} { error "scan: scan_out\[$chain\] is not driven by a partition through buffers" }
    set tail [lmap iterm [$source getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    foreach iterm $tail { $iterm disconnect }
    set segment [lindex $segments $chain]
    set previous ""
    foreach entry $segment {
        lassign $entry x y flop clock
        if {$previous ne "" && $clock ne [lindex $previous 3]} {
            set source [lockup_after [lindex $previous 2] scan_lockup_$latches]
            incr latches
        } elseif {$previous ne ""} {
            set source [flop_output [lindex $previous 2]]
        }
        if {$previous ne ""} { set source [scan_relays $source [lindex $previous 2] $flop] }
        [$flop findITerm SI] connect $source
        set previous $entry
    }
    set last [flop_output [lindex $previous 2]]
    foreach iterm $tail { $iterm connect $last }
    puts "scan: top chain $chain has [llength $segment] flops"
}
if {[llength $relay_names]} {
    set_dont_touch [get_cells $relay_names]
    set_dont_touch [get_nets [lmap name $relay_names { string cat $name _output }]]
}
puts "scan: $latches lock-up latches, $relays relay buffers on long hops"

# repair and legal places
# Case analysis holds the scan controls in mission mode, so their nets are
# neither estimated nor repaired. They are freed for electrical repair.
# The spine's long wires set most of the top's timing, and the clock tree
# changes little of them, so setup is repaired here already. Pins and gates
# stay as synthesis left them, for the equivalence proof.
free_scan_controls
repair_design -slew_margin $slew_margin
read_sdc $build/synth/synth.sdc
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $build/place/place.odb
write_def $build/place/place.def
write_verilog -remove_cells [list $tap_master] $build/place/place.v
