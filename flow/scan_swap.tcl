# Scan flop swap: DFFHQN flops on the scan clocks become SDFH flops with SE on scan_en

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan: no net on port scan_en" }

# Both cells have QN only, so the function and the register's polarity stay.
# SI stays open until the chains are stitched by location after placement.
set swapped [dict create]
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
    set clock [register_clock [$inst findITerm CLK]]
    if {$clock ni $scan_clocks} {
        lappend kept [$inst getName]
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "scan: no scan twin for [$master getName]" }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    dict incr swapped $clock
}

# flops left plain
set stray {}
foreach name $kept {
    if {![string match $plain_flops $name]} { lappend stray $name }
}
if {[llength $stray]} { error "scan: [llength $stray] flops stay off the chains: [lrange $stray 0 9]" }

# flops and latches without a scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[^H]|^DFFHQx|^DH|^DL} $master]} { error "scan: [$inst getName] is a $master, which has no scan twin" }
}

dict for {clock count} $swapped { puts "scan: $count flops on $clock swapped to SDFH" }
puts "scan: [llength $kept] flops stay plain"
