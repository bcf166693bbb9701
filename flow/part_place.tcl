# xru_part global placement and scan stitching

source [file dirname [info script]]/part_settings.tcl

foreach lib [corner_libs SS] { read_liberty $lib }
read_db $build/pdn/pdn.odb
read_sdc $build/synth/synth.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# port buffers
# buffer_ports passes over scan_en, which case analysis holds constant, so the
# enable gets its buffer by hand. Placement repair then builds its tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $scan_en_buffer -net scan_en -buffer_name scan_en_buffer -net_name scan_en_tree

# placement
global_placement -timing_driven -density $place_density

# scan chains
# The flops are cut into horizontal bands, one a chain. Each chain runs east
# along the lower half of its band and back west along the upper half, so it
# starts and ends near the scan pins on the west edge.
set block [ord::get_db_block]
set db [ord::get_db]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 1 [lsort -integer -index 0 $flops]]
set count [llength $flops]
set per_chain [expr {int(ceil($count / double($scan_chains)))}]
set buffer [$db findMaster $scan_port_buffer]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -decreasing -integer -index 0 [lrange $band $half end]]
    set order [lmap entry [concat $lower $upper] { lindex $entry 2 }]

    # Each chain gets a buffer at both ends, as every port that switches does.
    set first [lindex $order 0]
    set cell [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
    [$cell findITerm A] connect [port_net $block "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$cell findITerm Y] connect $previous
    lassign [$first getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED

    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net $block $flop QN]
    }

    # The RTL ties scan_out low, and that driver gives way.
    set out [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            odb::dbInst_destroy $driver
        }
    }
    set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $out
    lassign [[lindex $order end] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $order] flops"
}

# The tie cells and buffers that drove scan_out now feed nothing and go too.
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
        set swept 1
    }
}

# electrical repair and legal places
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
check_placement

# supplies of the new cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $build/place/place.odb
write_def $build/place/place.def
write_verilog -remove_cells [list $tap_master] $build/place/place.v
