# xru_top scan flop swap: every flop on core_clk or axi_clk becomes its SDFH twin with SE on scan_en

source [file dirname [info script]]/top_settings.tcl

read_views
read_db $build/tap/tap.odb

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
        lappend kept "[$inst getName] ($clock)"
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

# Only the TDR may keep plain flops.
set stray [lsearch -all -inline -not -glob $kept {u_tdr.*}]
if {[llength $stray]} { error "scan: [llength $stray] flops outside the TDR stay off the chains: [lrange $stray 0 9]" }
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[^H]|^DFFHQx|^DH|^DL} $master]} { error "scan: [$inst getName] is a $master, which has no scan twin" }
}
dict for {clock count} $swapped { puts "scan: $count flops on $clock swapped to SDFH" }
puts "scan: [llength $kept] TDR flops on tck stay plain"

write_db $build/scan/scan.odb
