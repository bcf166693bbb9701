# xru_part floorplan: outline from the synthesized area, tracks and pins

source [file dirname [info script]]/part_settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_verilog $build/synth/netlist.v
link_design $design

# cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
set cell_area 0.0
set flops 0
set swap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set swap_area [expr {$swap_area + [master_area $twin] - $area}]
        incr flops
    }
}
set repair_area [expr {$repair_allowance * $cell_area}]

# Every port but the clock gets a buffer in placement.
set port_area [expr {([llength [$block getBTerms]] - 1) * [master_area [$db findMaster $port_buffer]]}]

# outline
# Tapcell puts two end cells in every row and staggers its taps, so a row gets
# one tap for every two tap distances.
set site_master [[lindex [$db getLibs] 0] findSite $site]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set tap_area [master_area [$db findMaster $tap_master]]
set tap_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set core_area [expr {($cell_area + $swap_area + $port_area + $repair_area + $tap_total) / ($utilization_pct / 100.0)}]
    set core_height [expr {sqrt($core_area / $aspect_ratio)}]
    set core_width [expr {$core_area / $core_height}]
    set rows [expr {ceil($core_height / $row_height)}]
    set tap_total [expr {$rows * (2 + $core_width / (2 * $tap_distance)) * $tap_area}]
}

# south pin slots
# A pin takes two tracks of its layer, and pins may use half of the slots.
set tech [$db getTech]
set slots_per_um 0.0
foreach layer $vertical_pin_layers {
    set slots_per_um [expr {$slots_per_um + $dbu / (2.0 * [[$tech findLayer $layer] getPitch])}]
}
set south_ports {}
foreach pattern [concat $south_west_patterns [list $south_middle_pattern] $south_east_patterns [list $clock_port]] {
    foreach port [get_ports $pattern] { lappend south_ports [get_full_name $port] }
}
set south_count [llength [lsort -unique $south_ports]]
set edge_needed [expr {$south_count / $pin_slot_share / $slots_per_um + 2 * $corner_keepout}]
if {$core_width + 2 * $core_margin < $edge_needed} {
    set core_width [expr {$edge_needed - 2 * $core_margin}]
    set core_height [expr {$core_area / $core_width}]
    puts [format "floorplan: %d south pins need %.1f um of edge, so the core is widened to %.2f:1" \
        $south_count $edge_needed [expr {$core_width / $core_height}]]
}

set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set slots [expr {int(($die_width - 2 * $corner_keepout) * $slots_per_um)}]
puts [format "floorplan: cells %.1f um2, %d flops, scan swap %.1f um2, port buffers %.1f um2, taps %.1f um2, repair %.1f um2" \
    $cell_area $flops $swap_area $port_area $tap_total $repair_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, %d south pins in %d slots" \
    $core_width $core_height $rows $sites $die_width $die_height $south_count $slots]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# pin order
# Ports are taken by pattern and sorted, so that a bus keeps its bit order and
# the two lanes of a tile bus fall into the west and east halves.
proc port_bits {pattern} {
    set found {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            lappend found [list $base $bit $name]
        } else {
            lappend found [list $name 0 $name]
        }
    }
    return [lsort -integer -index 1 [lsort -index 0 $found]]
}

proc lane_order {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach bit [port_bits $pattern] {
            lassign $bit base index name
            dict lappend widths $base $index
            lappend found $bit
        }
    }
    set keyed {}
    foreach bit $found {
        lassign $bit base index name
        set width [llength [dict get $widths $base]]
        set lane [expr {$width > 1 ? 2 * $index / $width : 0}]
        lappend keyed [list $lane $base $index $name]
    }
    # by lane, then bit, then bus; each sort keeps the order of the one before
    set ordered [lsort -unique -index 3 $keyed]
    set ordered [lsort -index 1 $ordered]
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap entry $ordered { lindex $entry 3 }]
}

# Bit j of the sixteen exchange buses sits side by side, so the receive
# registers and the first select of one bit share a few microns of the edge.
proc exchange_order {pattern} {
    set keyed {}
    foreach bit [port_bits $pattern] {
        lassign $bit base index name
        lappend keyed [list [expr {$index % 72}] [expr {$index / 72}] $name]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap entry $ordered { lindex $entry 2 }]
}

proc group_order {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bit [port_bits $pattern] { lappend names [lindex $bit 2] }
    }
    return $names
}

proc spread_pins {names edge layers} {
    set count [llength $names]
    if {$edge in {north south}} {
        set span [expr {$::die_width - 2 * $::corner_keepout}]
    } else {
        set span [expr {$::die_height - 2 * $::corner_keepout}]
    }
    set step [expr {$span / $count}]
    set index 0
    foreach name $names {
        set along [expr {$::corner_keepout + ($index + 0.5) * $step}]
        switch $edge {
            north { set location [list $along $::die_height] }
            south { set location [list $along 0] }
            west  { set location [list 0 [expr {$::die_height - $along}]] }
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# south edge
set south [concat [group_order $south_west_patterns] [exchange_order $south_middle_pattern] [group_order $south_east_patterns]]
set middle [expr {([llength $south] + 1) / 2}]
set south [linsert $south $middle $clock_port]
spread_pins $south south $vertical_pin_layers

# north edge
spread_pins [lane_order $north_patterns] north $vertical_pin_layers

# west edge
spread_pins [group_order $west_patterns] west [list $horizontal_pin_layer]

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: no side for [join $unplaced {, }]" }

write_db $build/floorplan/floorplan.odb
