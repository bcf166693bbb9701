# xru_top ECO 1: the patched RTL's changed cones into the routed 1.0 top, placed and globally routed

source [file dirname [info script]]/top_settings.tcl
set eco $::env(ECO1_BUILD)
set out $eco/edit
file mkdir $out

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_lef $part_lef
read_corner_libs {SS FF}
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc $build/synth/synth.sdc
set_propagated_clock [all_clocks]
wire_estimates
set_wire_rc -clock -layer $clock_wire_layer

source $eco/cones/cones.tcl

# 1.0 on its own global routes, the baseline of the reports below
estimate_parasitics -global_routing
puts [format "eco: 1.0, worst slack on the global routes, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
global_route -start_incremental

# The new flops join the clock leaf, scan enable and chain of this flop, just
# ahead of it. Both it and the flop before it are core_clk flops.
set successor {u_regs.irq_status[0]$_SDFF_PP0_}
set prefix eco1_
# Every 1.0 net that gains loads reaches them through a buffer of its own
# beside its driver, so its 1.0 paths see one pin more and no long wire.
# Joined directly, the reset flop's net cost the worst 1.0 path 37 ps, and
# register nets that dont_touch keeps from repair reached 470 ps of slew.
set isolate_buffer BUFx2_ASAP7_75t_R
# fill is taken out this far around each new cell's first place
set window_margin_x 3.0
set window_margin_y 0.54

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the 1.0 cells and nets, by name
set frozen_insts [dict create]
foreach inst [$block getInsts] { dict set frozen_insts [$inst getName] 1 }
set touched [dict create]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name in the 1.0 database" }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $inst_name/$pin has no net" }
    return [$iterm getNet]
}

# An input port is read behind its port buffer, as the 1.0 logic reads it.
proc port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "eco: no port $port" }
    set net [$bterm getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] {}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "eco: port $port does not drive one port buffer"
    }
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc isolated {net} {
    global isolations
    set name [$net getName]
    if {[dict exists $isolations $name]} { return [dict get $isolations $name] }
    set driver [driver_iterm $net]
    set result $net
    if {$driver ne ""} {
        set block [ord::get_db_block]
        set index [dict size $isolations]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::isolate_buffer] $::prefix${index}_isolate]
        set result [odb::dbNet_create $block $::prefix${index}_isolated]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $result
        $buffer setLocation {*}[[$driver getInst] getLocation]
        lappend ::isolate_buffers $buffer
        dict set ::touched $name 1
    }
    dict set isolations $name $result
    return $result
}

proc leaf_net {reference} {
    set rest [lassign $reference kind]
    switch $kind {
        net {
            set net [[ord::get_db_block] findNet [lindex $rest 0]]
            if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] [lindex $rest 0]] }
            return $net
        }
        port { return [isolated [port_net [lindex $rest 0]]] }
        register - macro { return [isolated [pin_net {*}$rest]] }
    }
    error "eco: unknown reference $reference"
}
set isolations [dict create]
set isolate_buffers {}

# new cells
foreach entry $eco_gates {
    lassign $entry name master
    odb::dbInst_create $block [$db findMaster $master] $name
}
# The database holds the brackets of a flop's name escaped, as the netlist
# reader stored 1.0's flops, and the new flops follow it. Unescaped, they
# reached the DEF in a form that sign-off's extraction and power read as
# another name, so their nets lost their parasitics.
foreach entry $eco_new_registers {
    lassign $entry name master
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} { error "eco: $name is a $master" }
    odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [string map {[ \\[ ] \\]} $name]
}
puts "eco: [llength $eco_gates] gates and [llength $eco_new_registers] flops created"

# connections, and the nets that the moved D pins leave
set left {}
foreach entry $eco_connections {
    lassign $entry inst_name pin
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
    set net [leaf_net [lrange $entry 2 end]]
    if {[$iterm getNet] ne "NULL"} {
        lappend left [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}
puts "eco: [llength $eco_changed_registers] D pins moved to new cones"
puts "eco: [llength $isolate_buffers] of [dict size $isolations] 1.0 nets reach their new loads through a buffer"

# dead gates
# Only the cones behind the nets that the moved pins left are swept, so no
# other cell of 1.0 can go.
set removed {}
set work $left
while {[llength $work]} {
    set work [lassign $work name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isBlock]} continue
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG|TIE)} $master]} continue
    set outputs [lsearch -all -inline -not [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : ""} }] {}]
    if {[llength $outputs] != 1} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend work [[$iterm getNet] getName]
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    lappend removed "[$driver getName] $master"
    dict unset touched $name
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
set channel [open $out/removed.txt w]
puts $channel [join $removed \n]
close $channel
puts "eco: [llength $removed] dead gates removed"

# clock, scan enable and chain
# The clock's name as the timer sees it at a flop's clock pin
proc pin_clock {inst} {
    regsub -all {[][]} [$inst getName]/CLK {\\&} pattern
    get_full_name [get_property [get_pins $pattern] clocks]
}
set reference [find_inst $successor]
if {[pin_clock $reference] ne "core_clk"} { error "eco: $successor is not on core_clk" }
set chain_net [pin_net $successor SI]
set chain_driver ""
foreach iterm [$chain_net getITerms] {
    if {[$iterm isOutputSignal]} { set chain_driver [$iterm getInst] }
}
if {$chain_driver eq "" || ![string match SDF* [[$chain_driver getMaster] getName]] ||
    [pin_clock $chain_driver] ne "core_clk"} {
    error "eco: the chain ahead of $successor does not come from a core_clk scan flop"
}
set clock_net [pin_net $successor CLK]
set enable_net [pin_net $successor SE]
set flops [lsort -dictionary [lmap entry $eco_new_registers { lindex $entry 0 }]]
[$reference findITerm SI] disconnect
foreach name $flops {
    set flop [find_inst $name]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect $chain_net
    set chain_net [[$flop findITerm QN] getNet]
}
[$reference findITerm SI] connect $chain_net
foreach net [list $clock_net $enable_net [pin_net $successor SI] [pin_net [lindex $flops 0] SI]] {
    dict set touched [$net getName] 1
}
puts "eco: [llength $flops] flops on [$clock_net getName], chain [$chain_driver getName] -> [lindex $flops 0] ... [lindex $flops end] -> $successor"

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# first places
# The new flops start on the flop that they join, inside its clock leaf's
# reach. Each new gate goes to the mean of the placed pins on its nets, new
# cells included, which settles in a few rounds.
set new_gates [lmap entry $eco_gates { find_inst [lindex $entry 0] }]
set new_insts [concat $new_gates [lmap name $flops { find_inst $name }] $isolate_buffers]
foreach inst [concat $new_gates [lmap name $flops { find_inst $name }]] { $inst setLocation {*}[$reference getLocation] }
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_gates {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $clock_net || $net eq $enable_net} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [[$other getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        }
    }
}

# fill out of the way
# Fill is taken out only around each new cell's first place, so that the
# detailed placer finds sites near it and the rest of 1.0 stays as it was.
set margin_x [expr {round($window_margin_x * $dbu)}]
set margin_y [expr {round($window_margin_y * $dbu)}]
set bin [expr {round(5.0 * $dbu)}]
set boxes [dict create]
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set box [list [expr {$x - $margin_x}] [expr {$y - $margin_y}] \
        [expr {$x + [$master getWidth] + $margin_x}] [expr {$y + [$master getHeight] + $margin_y}]]
    for {set i [expr {[lindex $box 0] / $bin}]} {$i <= [lindex $box 2] / $bin} {incr i} {
        for {set j [expr {[lindex $box 1] / $bin}]} {$j <= [lindex $box 3] / $bin} {incr j} {
            dict lappend boxes $i,$j $box
        }
    }
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    set fill [$inst getBBox]
    set key [expr {[$fill xMin] / $bin}],[expr {[$fill yMin] / $bin}]
    if {![dict exists $boxes $key]} continue
    foreach box [dict get $boxes $key] {
        if {[$fill xMax] > [lindex $box 0] && [$fill xMin] < [lindex $box 2] &&
            [$fill yMax] > [lindex $box 1] && [$fill yMin] < [lindex $box 3]} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
puts "eco: $fill_removed fill cells taken out"

# legal places, with every 1.0 cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $frozen_insts [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement

# wires of every net whose pins changed
proc destroy_wires {touched} {
    set block [ord::get_db_block]
    set count 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
puts "eco: wires of [destroy_wires $touched] changed nets taken out"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# AXI read path on the global routes
estimate_parasitics -global_routing
set read_ends [get_pins -of_objects [get_cells u_axi.axi_rdata*] -filter "direction == input && name == D"]
proc report_read_path {name} {
    report_checks -to $::read_ends -path_delay max -group_path_count 4 -format full_clock_expanded > $::out/read_path_$name.txt
    report_checks -to $::read_ends -path_delay min -group_path_count 4 > $::out/read_path_hold_$name.txt
    report_checks -path_delay max -group_path_count 3 > $::out/worst_paths_$name.txt
    report_checks -path_delay min -group_path_count 3 >> $::out/worst_paths_$name.txt
    puts [format "eco: %s, worst slack on the global routes, setup %.1f ps, hold %.1f ps" $name [worst_slack -max] [worst_slack -min]]
}
report_read_path unrepaired

# repair of the new cells
# Cells and nets of 1.0 are marked dont_touch, so the repair can only size
# the new cells and buffer the new nets. Electrical repair of the 1.0 nets
# that gained a load buffered most of them anew on the global routes.
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[dict exists $frozen_insts [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [string match $prefix* [$net getName]]} continue
    $net setDoNotTouch 1
}
set_dont_use $repair_dont_use
# The global routes read the new nets' slews low, as they did for 1.0's long
# wires, so their electrical repair keeps a wide margin.
set eco_slew_margin 30
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
free_scan_controls global_routing
# Hold repair keeps the setup margin of the global routes, which read the
# new paths 40 ps better than the routes did.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
read_sdc $build/synth/synth.sdc
set_propagated_clock [all_clocks]
global_connect
detailed_placement
check_placement
foreach inst [$block getInsts] {
    if {[dict exists $frozen_insts [$inst getName]]} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus [dict get $statuses [$inst getName]]
    } else {
        dict set touched_new [$inst getName] 1
    }
}
foreach net [$block getNets] { $net setDoNotTouch 0 }

# nets of the repair
set repaired [dict create]
foreach name [dict keys $touched_new] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set repaired [[$iterm getNet] getName] 1 }
    }
}
puts "eco: wires of [destroy_wires $repaired] repaired nets taken out"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_read_path repaired

# record
set added 0
set cell_names {}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_insts [$inst getName]] || [[$inst getMaster] getName] in $fill_cells} continue
    incr added
    lappend cell_names "[$inst getName] [[$inst getMaster] getName]"
}
set channel [open $out/added.txt w]
puts $channel [join [lsort $cell_names] \n]
close $channel
puts "eco: $added cells added, [llength $removed] removed, $fill_removed fill cells taken out"

write_db $out/edit.odb
