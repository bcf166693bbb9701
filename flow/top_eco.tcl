# xru_top setup repair on the routed top: RVT cells on paths that miss at SS become their LVT twins

source [file dirname [info script]]/top_settings.tcl
set out $build/eco
file mkdir $out

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_lef $part_lef
foreach lib [corner_libs SS] { read_liberty $lib }
read_liberty $sram_lib
read_liberty [part_lib SS]
read_db $build/route/route.odb
set ::clock_tree_built 1
read_sdc $build/synth/synth.sdc
set_propagated_clock [all_clocks]

read_spef $build/route/route.spef

# Vt swaps
# The global routes read the longest broadcast and AXI paths up to 30 ps
# better than the routes do. An LVT twin has the RVT cell's footprint and
# pins, so the swap needs no new placement or wiring. Each round swaps every
# RVT cell on every path that misses setup by the margin, until none is left
# or a round finds nothing to swap.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
puts [format "eco: worst setup slack %.1f ps before" [worst_slack -max]]
for {set round 0} {$round < $eco_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_setup_margin]
    set found 0
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set cell [$pin instance]
            if {$cell eq "NULL"} continue
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            set master [[$inst getMaster] getName]
            if {![regsub {_R$} $master _L twin] || [$db findMaster $twin] eq "NULL"} continue
            replace_cell [get_full_name $cell] $twin
            incr found
        }
    }
    incr swapped $found
    puts [format "eco: round %d, %d paths under %.0f ps, %d cells swapped, worst setup slack %.1f ps" \
        $round [llength $ends] $eco_setup_margin $found [worst_slack -max]]
    if {!$found} break
}
puts "eco: $swapped cells swapped to LVT"

write_db $out/eco.odb
