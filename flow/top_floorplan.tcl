# xru_top floorplan: outline, partitions, SRAM pairs, rows and keep-outs

source [file dirname [info script]]/top_settings.tcl

read_views
read_verilog $build/synth/netlist.v
link_design $design
read_sdc $build/synth/synth.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# macros by query
proc instance_index {inst} {
    regexp {(\d+)} [$inst getName] -> index
    return $index
}
proc by_index {insts} {
    lsort -command {apply {{a b} { expr {[instance_index $a] - [instance_index $b]} }}} $insts
}
set parts {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $part_master && [string match $part_pattern [$inst getName]]} { lappend parts $inst }
    if {$master eq $sram_master && [string match $sram_pattern [$inst getName]]} { lappend srams $inst }
}
set parts [by_index $parts]
set srams [by_index $srams]
set columns [expr {[llength $parts] / 2}]
if {[llength $parts] == 0 || [llength $parts] % 2 || [llength $srams] != [llength $parts]} {
    error "floorplan: [llength $parts] partitions and [llength $srams] SRAMs, expected an even count of each, one SRAM a partition"
}

set part [$db findMaster $part_master]
set part_width [um [$part getWidth]]
set part_height [um [$part getHeight]]
set sram [$db findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]

# outline
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
set die_width [snap_up [expr {$west_end + $columns * $part_width + ($columns - 1) * $channel + $east_end}] $bump_pitch]
set die_height [snap_up [expr {2 * ($edge_strip + $part_height) + $spine}] $bump_pitch]
set core_width [snap_down [expr {$die_width - 2 * $core_margin}] $site_width]
set core_height [snap_down [expr {$die_height - 2 * $core_margin}] $row_height]
set spine_bottom [expr {$edge_strip + $part_height}]
set spine_top [expr {$die_height - $edge_strip - $part_height}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um" \
    $part_width $part_height $die_width $die_height [expr {$spine_top - $spine_bottom}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# track alignment
# A macro's signal pins must land on the top's tracks, so each macro is moved
# from its planned corner to the nearest place where every pin is on track.
proc track_pattern {layer axis} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]
}

proc pin_centres {master orient} {
    set width [$master getWidth]
    set height [$master getHeight]
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                switch $orient {
                    MX { set y [expr {$height - $y}] }
                    MY { set x [expr {$width - $x}] }
                }
                set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
                dict lappend found [list [$layer getName] $axis] [expr {$axis eq "x" ? $x : $y}]
            }
        }
    }
    return $found
}

proc on_track {master orient x y} {
    set want [dict create x [dbu $x] y [dbu $y]]
    set rules {}
    dict for {key offsets} [pin_centres $master $orient] {
        lassign $key layer axis
        lassign [track_pattern $layer $axis] origin pitch
        set residue [expr {($origin - [lindex $offsets 0]) % $pitch}]
        foreach offset $offsets {
            if {($origin - $offset) % $pitch != $residue} {
                error "floorplan: pins of [$master getName] on $layer are off their own track pitch"
            }
        }
        lappend rules $axis $residue $pitch
    }
    foreach axis {x y} {
        set start [dict get $want $axis]
        for {set step 0} {$step < 4000} {incr step} {
            set ok 1
            foreach {rule_axis residue pitch} $rules {
                if {$rule_axis eq $axis && ($start + $step) % $pitch != $residue} { set ok 0; break }
            }
            if {$ok} break
        }
        if {!$ok} { error "floorplan: no on-track place for [$master getName] near $x $y" }
        dict set want $axis [expr {$start + $step}]
    }
    list [um [dict get $want x]] [um [dict get $want y]]
}

# partitions
# Lower row mirrored about x and upper row as drawn, so every south edge
# (exchange, SRAM, control and error pins) faces the spine.
set column_x {}
foreach inst $parts {
    set index [instance_index $inst]
    set column [expr {$index % $columns}]
    set x [expr {$west_end + $column * ($part_width + $channel)}]
    if {$index < $columns} {
        set orient MX
        set y $edge_strip
    } else {
        set orient R0
        set y $spine_top
    }
    lassign [on_track $part $orient $x $y] x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict set column_x $column $x
}

# SRAM pairs
# Each column's pair stands back to back under the middle of the partitions'
# ret_* pins, so the lower partition reaches the west-facing SRAM and the
# upper one the east-facing SRAM over the same short run of spine.
set ret_centres {}
foreach mterm [$part getMTerms] {
    if {![string match ret_* [$mterm getName]]} continue
    set box [$mterm getBBox]
    lappend ret_centres [expr {([$box xMin] + [$box xMax]) / 2.0}]
}
set ret_centre [um [expr {[tcl::mathop::+ {*}$ret_centres] / [llength $ret_centres]}]]
set pair_width [expr {2 * $sram_width}]
set sram_y [expr {($spine_bottom + $spine_top - $sram_height) / 2}]
foreach inst $srams {
    set index [instance_index $inst]
    set column [expr {$index % $columns}]
    set left [dict get $column_x $column]
    set pair_x [expr {$left + $ret_centre - $pair_width / 2}]
    set lowest [expr {$left + $sram_pin_channel}]
    set highest [expr {$left + $part_width - $sram_pin_channel - $pair_width}]
    set pair_x [expr {min(max($pair_x, $lowest), $highest)}]
    if {$index < $columns} {
        set orient R0
        set x $pair_x
    } else {
        set orient MY
        set x [expr {$pair_x + $sram_width}]
    }
    lassign [on_track $sram $orient $x $sram_y] x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# rows
# Row pieces shorter than 14 um would get no tap, so the channels between
# partitions are left without rows.
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width 14

lassign [spine_span] spine_bottom spine_top
puts [format "floorplan: %d partitions, %d SRAMs, spine %.3f to %.3f um, SRAMs at %.3f um" \
    [llength $parts] [llength $srams] $spine_bottom $spine_top $sram_y]

write_db $build/floorplan/floorplan.odb
