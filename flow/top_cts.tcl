# xru_top clock trees, then setup repair at SS and hold repair at FF

source [file dirname [info script]]/top_settings.tcl
set out $build/cts
file mkdir $out

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_lef $part_lef
read_corner_libs {SS FF}
read_db $build/place/place.odb
read_sdc $build/synth/synth.sdc
wire_estimates
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clocks off the tree
# The tree builder puts the SRAMs on the partitions' macro tree, which clocks
# them far ahead of their collars. Their clock pins come off the net here and
# go onto the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm $sram_clock_pin]
    dict set sram_clocks [$inst getName] [list $iterm [$iterm getNet]]
    $iterm disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off the tree"

# trees
# The partitions' timing views carry their own insertion delay, so their
# clock pins are reached that much earlier than the top's registers.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_sink_slew $clock_sink_slew
set_propagated_clock [all_clocks]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# leaf buffers into their registers' fences
# The tree's buffers join no fence, so the legalizer put the east end's leaf
# buffers outside it, about 30 um west of their registers, and the slew on
# those leaf wires passed 60 ps. A buffer whose registers all stand in one
# fence joins it, at the centre of its registers.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0 || [$inst getGroup] ne "NULL"} continue
    set groups {}
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend groups [[$iterm getInst] getGroup]
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr loads
    }
    set groups [lsort -unique $groups]
    if {$loads == 0 || [llength $groups] != 1 || [lindex $groups 0] eq "NULL"} continue
    [lindex $groups 0] addInst $inst
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    puts "cts: [$inst getName] joins [[lindex $groups 0] getName]"
}
detailed_placement

# SRAM clock drivers
# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# the net that feeds the leaf of its collar's registers nearest the pin. The
# SRAM then sits at the collar's level of the tree, and its 25 fF pin no
# longer loads a leaf that was sized for its registers alone.
proc clocks_collar {net collar} {
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match $collar.* [[$load getInst] getName]] && [[$load getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set sram_buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
foreach {name entry} $sram_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    regsub {\.[^.]*$} $name {} collar
    set best ""
    set best_distance inf
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![clocks_collar $net $collar]} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no leaf of the register tree clocks $collar" }
    set feed [[[$best getInst] findITerm A] getNet]

    set buffer_name ${collar}_sram_clock
    set buffer [odb::dbInst_create $block $sram_buffer_master $buffer_name]
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set sram_box [[$iterm getInst] getBBox]
    set side [expr {abs($pin_x - [$sram_box xMin]) < abs($pin_x - [$sram_box xMax]) ? -1 : 1}]
    set edge [expr {$side < 0 ? [$sram_box xMin] : [$sram_box xMax]}]
    $buffer setLocation [expr {$edge + $side * round($sram_clock_buffer_offset * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s driven by %s from %s" $name $buffer_name [$feed getName]]
}

# The driver's size sets the SRAM's arrival against its collar's registers.
# Each SRAM takes the clock buffer that brings its clock pin nearest the
# mean arrival at the collar's registers at SS.
estimate_parasitics -placement
proc collar_arrivals {corner} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set inst [get_full_name [$pin instance]]
        if {![regexp {^(u_ret\d+)\.} $inst -> collar]} continue
        set arrival [pin_arrival $pin $corner]
        if {$arrival ne ""} { dict lappend arrivals $collar $arrival }
    }
    dict map {collar values} $arrivals { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
}
set collar_means [collar_arrivals SS]
foreach name [dict keys $sram_clocks] {
    regsub {\.[^.]*$} $name {} collar
    set buffer_name ${collar}_sram_clock
    set best ""
    set best_gap inf
    foreach master $clock_buffers {
        replace_cell $buffer_name $master
        set gap [expr {[pin_arrival [get_pins $name/$sram_clock_pin] SS] - [dict get $collar_means $collar]}]
        if {abs($gap) < abs($best_gap)} {
            set best $master
            set best_gap $gap
        }
    }
    replace_cell $buffer_name $best
    puts [format "cts: %s takes %s, %.1f ps from its collar at SS" $buffer_name $best $best_gap]
}

# Port delays count from the mean arrival at the registers, which only now
# exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $build/synth/synth.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partition clock pins
# The tree builder takes a partition's insertion delay from the latest
# register of its timing view, so the partition's registers on average run
# ahead of the top's. Each partition clock pin gets delay buffers for that
# gap at SS. The west column's partitions are set later by a lead of their
# own, because the broadcast to them is the longest path of the top and
# their outbound paths to the east end have the margin.
set top_mean [mean_clock_arrival core_clk SS]
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} continue
    set iterm [$inst findITerm $clock_port]
    set pin [get_pins [$inst getName]/$clock_port]
    set gap [expr {$top_mean - [pin_arrival $pin SS] - [view_insertion SS [get_property $pin slew_max]]}]
    regexp {(\d+)$} [$inst getName] -> index
    if {$index % 4 == 0} { set gap [expr {$gap + $clock_west_lead}] }
    set count [expr {int(floor($gap / $clock_delay_step + 0.5))}]
    lassign [$iterm getAvgXY] found x y
    for {set step 0} {$step < $count} {incr step} {
        set name [$inst getName]_clock_delay$step
        set buffer [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block ${name}_output]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x [expr {$y + ($step % 2 ? 1 : -1) * round(2 * $dbu)}]
        $buffer setPlacementStatus PLACED
    }
    puts [format "cts: %s %.1f ps ahead, %d delay buffers" [$inst getName] $gap $count]
}
# AXI clock root
# The axi_clk tree clocks only the register file at the west end and comes
# out about 100 ps shorter than core_clk's. Every AXI write into the core side
# is a half-period path, and hold repair put that 100 ps onto it. Delay
# buffers at the axi_clk root bring its mean arrival to core_clk's at SS.
estimate_parasitics -placement
set axi_gap [expr {[mean_clock_arrival core_clk SS] - [mean_clock_arrival axi_clk SS]}]
set count [expr {int(floor($axi_gap / $clock_delay_step + 0.5))}]
set port_net [[$block findBTerm axi_clk] getNet]
set loads [lmap iterm [$port_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
lassign [[lindex $loads 0] getAvgXY] found x y
set source $port_net
for {set step 0} {$step < $count} {incr step} {
    set name axi_clk_delay$step
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block ${name}_output]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x + ($step + 1) * round(2 * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    set source $net
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
}
puts [format "cts: axi_clk %.1f ps ahead of core_clk, %d delay buffers" $axi_gap $count]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
clock_spread $out/clock_before_repair.txt

# timing repair
# The scan controls are free for electrical repair, and again for hold
# repair, so the chains' own hold in the shift mode is repaired as well.
free_scan_controls
repair_design -slew_margin $slew_margin
read_sdc $build/synth/synth.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
free_scan_controls
repair_timing -hold -hold_margin $tree_hold_margin
read_sdc $build/synth/synth.sdc
set_propagated_clock [all_clocks]
detailed_placement
check_placement

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
clock_spread $out/clock.txt

# SRAM clocks against their collars, in ps
set report [open $out/sram_clocks.txt w]
foreach corner {SS FF} {
    set collar_means [collar_arrivals $corner]
    foreach name [dict keys $sram_clocks] {
        regsub {\.[^.]*$} $name {} collar
        set sram [pin_arrival [get_pins $name/$sram_clock_pin] $corner]
        puts $report [format "sram_clock %s %s collar %.1f sram %.1f" $corner $name [dict get $collar_means $collar] $sram]
    }
}
close $report
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.txt

write_db $out/cts.odb
