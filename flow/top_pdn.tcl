# xru_top power grid: rails, M5 to M7 straps, M8 and M9 from the bumps

source [file dirname [info script]]/top_settings.tcl

read_views
read_db $build/pins/pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# M8 and M9 carry no resistance in the kit's technology view, which stops
# the drop analysis; these are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Every M8 and M9 pair is centred on a bump row or column, or midway
# between two, with VDD on the west or south side of the pair.
# The offset places the first strap's centre.
set pair_centre [expr {($m9_strap_width + $pair_spacing) / 2}]
proc pair_offset {origin pitch} {
    set offset [expr {$::bump_origin - $::pair_centre - $origin}]
    expr {$offset - floor($offset / $pitch) * $pitch}
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.128 -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $pair_spacing -pitch $m8_strap_pitch \
    -offset [pair_offset $core_y $m8_strap_pitch]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $pair_spacing -pitch $m9_strap_pitch \
    -offset [pair_offset $core_x $m9_strap_pitch]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the cut spacing rules, so the cuts
# are spread to the pitches that pass.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# Their supply pins are M6 straps, which the top's M7 straps cross.
define_pdn_grid -name partitions -macro -cells $part_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs
# Their supply pins are M4 bars across the macro, which the M5 straps cross.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# bumps
# Each bump's pad feeds the M9 straps of its own net that lie under it, at
# points 3 um apart along each strap. The points are written as sign-off's
# supply sources, which signoff/xru_top.toml lists.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne $top_supply_layer} continue
            dict lappend straps [$net getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
}
set bumps [open $build/pdn/bumps.tsv w]
puts $bumps "net\tx_um\ty_um"
set sources [dict create VDD {} VSS {}]
set half [expr {$bump_pad / 2}]
for {set i 0} {$bump_origin + $i * $bump_pitch <= $die_width - $bump_margin} {incr i} {
    for {set j 0} {$bump_origin + $j * $bump_pitch <= $die_height - $bump_margin} {incr j} {
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set x [expr {$bump_origin + $i * $bump_pitch}]
        set y [expr {$bump_origin + $j * $bump_pitch}]
        puts $bumps [format "%s\t%.3f\t%.3f" $net $x $y]
        foreach centre [lsort -real -unique [dict get $straps $net]] {
            if {abs($centre - $x) > $half} continue
            for {set step -2} {$step <= 2} {incr step} {
                dict lappend sources $net [format {["%s", %.3f, %.3f]} $top_supply_layer $centre [expr {$y + 3 * $step}]]
            }
        }
    }
}
close $bumps
set channel [open $build/pdn/sources.toml w]
dict for {net points} $sources {
    puts $channel "sources.$net = \["
    foreach {a b c} $points {
        puts $channel "    [join [lsearch -all -inline -not [list $a $b $c] {}] {, }],"
    }
    puts $channel "\]"
}
close $channel
puts "pdn: [dict size $sources] supplies, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

write_db $build/pdn/pdn.odb
