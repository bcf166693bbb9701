# xru_top hold repair on the extracted routes at FF: delay buffers ahead of the D pins that miss

source [file dirname [info script]]/top_settings.tcl
set out $build/hold
file mkdir $out

read_views FF
read_db $build/eco/eco.odb
set ::clock_tree_built 1
read_sdc $build/synth/synth.sdc
set_propagated_clock [all_clocks]
read_spef $build/route/route.spef
set_routing_layers -signal $signal_layers -clock $clock_layers

# endpoints that miss
# The tree stage repairs the exchange inputs' hold on the placement's
# estimates, and the routed clock can reach some east-end port registers
# later than those did. Each register input under the margin here gets a
# chain of hold buffers beside its register, one for each step of the
# shortfall, on a net of its own.
set block [ord::get_db_block]
set hold_master [[ord::get_db] findMaster $hold_eco_buffer]
puts [format "hold: worst hold slack %.1f ps before" [worst_slack -min]]
# One path for each endpoint in each path group, with room for every register
# data pin: a search that fills its room may have left endpoints out, so the
# stage stops. A pin reached from two clocks counts once, at its worst slack.
set room [expr {[llength [all_registers -data_pins]] + 1}]
set paths [find_timing_paths -path_delay min -group_path_count $room -endpoint_path_count 1 -slack_max $hold_eco_margin]
if {[llength $paths] >= $room} {
    error "hold: the search for endpoints under $hold_eco_margin ps filled its room of $room paths"
}
set ends [dict create]
foreach end $paths {
    set slack [expr {[$end slack] * 1e12}]
    set pin [lindex [[$end path] pins] 0]
    set name [get_full_name $pin]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name slack]} {
        dict set ends $name [dict create slack $slack inst [get_full_name [$pin instance]]]
    }
}
global_route -start_incremental
set touched [dict create]
set added 0
dict for {name end} $ends {
    set slack [dict get $end slack]
    set inst [$block findInst [dict get $end inst]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
        error "hold: $name misses hold by [format %.1f $slack] ps and is no register input"
    }
    set iterm [$inst findITerm [lindex [split $name /] end]]
    set source [$iterm getNet]
    dict set touched [$source getName] 1
    set count [expr {int(ceil(($hold_eco_margin - $slack) / $hold_eco_step))}]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $hold_master hold_eco_$added]
        set net [odb::dbNet_create $block hold_eco_${added}_net]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set source $net
        incr added
    }
    $iterm connect $source
    puts [format "hold: %s at %.1f ps, %d buffers" $name $slack $count]
}
global_connect

# legal places, with every other cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[string match hold_eco_* [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
check_placement
dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }

# routes of the changed nets
set destroyed 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
puts "hold: [dict size $ends] endpoints under $hold_eco_margin ps, $added buffers added, $destroyed nets rerouted"

write_db $out/hold.odb
