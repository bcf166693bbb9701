# xru_top layout settings, read by every stage and by the floorplan check

source [file dirname [info script]]/common.tcl
set build $::env(TOP_BUILD)
set design xru_top

# macros
set sram_master fakeram_256x128
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $platform/lib/NLDM/$sram_master.lib
set part_master xru_part
set part_lef $::env(PART_LEF)
set part_lib_slow $::env(PART_LIB_SLOW)
set part_pattern u_part*
set sram_pattern u_ret*u_sram

# The partition's timing view of each corner lies beside the slow one. The
# SRAM has a typical view only, which every corner takes.
proc part_lib {corner} {
    file join [file dirname $::part_lib_slow] ${::part_master}_$corner.lib
}

# LEFs and the timing views of one corner, SS unless given
proc read_views {{corner SS}} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::sram_lef
    read_lef $::part_lef
    foreach lib [corner_libs $corner] { read_liberty $lib }
    read_liberty $::sram_lib
    read_liberty [part_lib $corner]
}

proc read_corner_libs {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
        read_liberty -corner $corner $::sram_lib
        read_liberty -corner $corner [part_lib $corner]
    }
}

# floorplan
set row_height 0.27
set site_width 0.054
set core_margin 1.08
set west_end 24.0
# The unit is repeated along the exchange, so its outline is rounded up to
# the bump pitch, and every copy then sees the same bumps. The east end, at
# least this wide, takes what the rounding adds.
set east_end 30.0
# free strip between the last partition column and the east fence
set east_gap 15.0
set channel 8.0
set spine 150.0
# Port buffers and tile-side wiring sit in a strip of rows between each
# partition and the unit edge, so the tile budget sees under 10 um of wire.
set edge_strip 2.7
# Rows stop 8 um short of each side of a macro, which keeps the SRAM pin
# channels and the partitions' west pins clear, and 0.54 um short of its
# top and bottom.
set sram_pin_channel 8.0
set row_halo_x $sram_pin_channel
set row_halo_y 0.54
set tap_distance 25

# pins
set vertical_pin_layers {M3 M5}
set horizontal_pin_layers {M4 M6}
set corner_keepout 2.0
set east_patterns {xchg_* sync_*}
set west_patterns {axi_* tap_* scan_* core_rst_n axi_clk tck}
set tile_pattern tile_*
set clock_port core_clk

# power grid
set rail_width 0.018
set m5_strap_width 0.12
# The broadcast's trunk buffers stand in rows of their own and draw about
# 19 uA each at the virus load. With M5 at the kit's 5.4 um pitch a VSS rail
# fed each stack of vias to M5 with up to 0.15 mA, and those rails and stacks
# held about half of the top's worst drop. At 2.7 um, as in the partition, a
# cell is at most 1.35 um along its rail from a strap of its supply.
set m5_strap_pitch 2.7
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8
# M8 and M9 pairs take the kit's widest strap (2 um) with the 1 um spacing
# that such wide straps need, so the pair centres stay where they were.
set m8_strap_width 2.0
set m8_strap_pitch 6.25
set m9_strap_width 2.0
set m9_strap_pitch 6.25
set pair_spacing 1.0
# The chip's bump grid has a 50 um pitch with the unit's lower-left corner
# midway between bumps, and VDD and VSS alternate in both directions.
set bump_pitch 50.0
set bump_origin 25.0
set bump_margin 8.0
# pad width, over which a bump feeds the straps under it
set bump_pad 16.0

# routing
set signal_layers M2-M7
set top_layer M7
# With M1 open to the router, its short M1 wires over cell pins met the cells'
# own V0 at another width (rule V0.M1.AUX.3, two markers at sign-off), so the
# router starts at M2 and reaches the M1 pins by vias only.
set bottom_layer M2
set top_supply_layer M9
set routing_adjustment 0.25

# The top's long wires run on M4 to M7, whose resistance is about half of
# the kit's average, so wire estimates take those layers.
proc wire_estimates {} {
    source $::platform/setRC.tcl
    set_wire_rc -signal -layers {M4 M5 M6 M7}
}

# placement
set dont_use $::env(DONT_USE_CELLS)
set port_buffer BUFx2_ASAP7_75t_R
set scan_en_buffer BUFx4_ASAP7_75t_R
set column_buffer BUFx12f_ASAP7_75t_R
set trunk_buffer BUFx12f_ASAP7_75t_L
set drop_buffer BUFx6f_ASAP7_75t_L
set drop_offset 2.0
set trunk_lines 5
set trunk_band_share 0.45
# The top's logic is small against the spine, so a low density keeps the
# port registers and the spine's repeaters near their pins.
set place_density 0.55

# scan
# The TDR is itself a shift register between tap_tdi and tap_tdo, tested
# through the TAP, so its tck flops stay off the chains. Every other flop
# is swapped for its mux-D twin and stitched into 16 chains.
set scan_chains 16
set scan_clocks {core_clk axi_clk}
set plain_flops u_tdr.*
set lockup_master DLLx1_ASAP7_75t_R
# a scan hop gets one trunk buffer for each this many um of its length
set scan_relay_spacing 70.0

# Case analysis holds scan_en and scan_mode in mission mode, and the timer
# then neither estimates their nets nor reports their slew, so repair leaves
# them unbuffered. Electrical and hold repair run with them free, and the
# constraints are read again afterwards.
proc free_scan_controls {{parasitics placement}} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
    estimate_parasitics -$parasitics
}

# Behind the tree, repair may size the scan flops, as in the partition.
set repair_dont_use [lsearch -all -inline -not -exact $dont_use SDF*]
lappend repair_dont_use SDFL*

# clock tree
# Clock wires are estimated on M5, where the trunks run, because the
# platform's blended clock value is nearly three times M5's.
set clock_wire_layer M5
set clock_layers M4-M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Sign-off holds clock pins to 60 ps at TT. The tree aims at that at SS.
set clock_sink_slew 60
set sram_clock_pin clk
set sram_clock_buffer_offset 3.0
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_delay_step 45
set clock_west_lead 40

# timing repair
# Routed slews came out up to 1% over the 320 ps limit on the scan enable's
# leaves, so electrical repair aims 10% under it.
set slew_margin 10
# The extracted routes read the spine's longest wires up to 90 ps slower than
# the global routes do, and the register file's hold up to 10 ps worse, so
# setup is repaired with this margin and hold on the global routes with one.
set setup_margin 50
# Hold is repaired behind the tree without a margin, and again on the
# global routes with one. A margin in both rounds stacked two layers of hold
# buffers on the AXI writes into the core side, which then missed setup.
set tree_hold_margin 0
set hold_margin 20

# long-wire slew repair on the global routes
# Wires of at least this length whose slew reaches the share of the kit's
# 320 ps limit get one buffer halfway.
set slew_split_buffer BUFx8_ASAP7_75t_L
set slew_split_length 60.0
set slew_split_share 0.35
set max_slew 320.0

# scan-control slew repair on the global routes
# Setup repair runs with scan_en and scan_mode held by case analysis, so it
# sees no slew on their trees and has left a BUFx2 driving 42 scan-enable
# pins at 372 ps against the 320 ps limit. After the last timing repair,
# each driver in those trees whose pins read over the limit less the slew
# margin steps up this list, keeping its Vt, until none is over.
set scan_control_ports {scan_en scan_mode}
set scan_driver_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
set scan_driver_rounds 4

# routed setup repair
# Paths within this margin of missing setup at SS on the extracted routes get
# their RVT cells swapped to LVT, for at most this many rounds.
set eco_setup_margin 15
set eco_rounds 4

# clock arrivals along the spine
# A partition's registers are reached at its clock pin's arrival plus the
# insertion delay of its timing view, midway between the view's earliest and
# latest register at the slew on the pin. The top's registers are grouped by
# the partition column they stand in, or the east end.
proc view_insertion {corner slew} {
    set channel [open [part_lib $corner]]
    set text [read $channel]
    close $channel
    regexp -start [string first "lu_table_template(template_2)" $text] {index_1\("([^"]*)"\)} $text -> index
    set index [split $index ,]
    set delays {}
    foreach kind {min max} {
        regexp -start [string first "${kind}_clock_tree_path" $text] {values\("([^"]*)"\)} $text -> values
        set values [split $values ,]
        set delay [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i]} {
                set x0 [lindex $index $i-1]
                set x1 [lindex $index $i]
                set y0 [lindex $values $i-1]
                set y1 [lindex $values $i]
                set delay [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
                break
            }
        }
        lappend delays $delay
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# The east end starts at the east edge of the last partition column, in um.
proc east_end_x {} {
    set block [ord::get_db_block]
    set edge 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::part_master} { set edge [expr {max($edge, [[$inst getBBox] xMax])}] }
    }
    expr {$edge / double([$block getDbUnitsPerMicron])}
}

# In a session of one corner the timer's only scene has no corner name, so
# the corner is given.
proc clock_spread {file {single ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set east [expr {round([east_end_x] * $dbu)}]
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::part_master} continue
        set box [$inst getBBox]
        regexp {\d+} [$inst getName] index
        set column [expr {$index % 4}]
        dict set columns $column [list [$box xMin] [$box xMax]]
    }
    set lines {}
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        set corner [expr {$single eq "" ? $scene : $single}]
        set groups {}
        foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
            set inst [$block findInst [get_full_name [$pin instance]]]
            set arrival [pin_arrival $pin $scene]
            if {$arrival eq ""} continue
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]]} continue
            if {[$master getName] eq $::part_master} {
                set view [view_insertion $corner [get_property $pin slew_max]]
                lappend lines [format "clock %s partition %s pin %.1f view %.1f registers %.1f" $corner [$inst getName] $arrival $view [expr {$arrival + $view}]]
                regexp {\d+} [$inst getName] index
                dict lappend groups "partition $index" [expr {$arrival + $view}]
                continue
            }
            if {[$master isBlock]} {
                lappend lines [format "clock %s sram %s %.1f" $corner [$inst getName] $arrival]
                continue
            }
            lassign [$inst getLocation] x y
            set group west
            if {$x > $east} {
                set group east
            } else {
                dict for {column span} $columns {
                    if {$x >= [lindex $span 0] - $::channel * $dbu && $x <= [lindex $span 1]} {
                        set group "column $column"
                        break
                    }
                }
            }
            dict lappend groups $group $arrival
        }
        set means {}
        foreach group [lsort [dict keys $groups]] {
            set values [dict get $groups $group]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set means $group $mean
            lappend lines [format "clock %s group %s registers %d mean %.1f min %.1f max %.1f" $corner $group [llength $values] \
                $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        set ends [list [dict get $means "partition 0"] [dict get $means "partition 4"] [dict get $means east]]
        lappend lines [format "clock_spread_ends_%s_ps %.1f" $corner [expr {[tcl::mathfunc::max {*}$ends] - [tcl::mathfunc::min {*}$ends]}]]
        lappend lines [format "clock_spread_groups_%s_ps %.1f" $corner \
            [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]]
    }
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join [lsearch -all -inline -regexp $lines {^clock_spread|group}] \n]
    lsearch -all -inline $lines clock_spread*
}

# spine between the partition rows
proc spine_span {} {
    set block [ord::get_db_block]
    set bottom 0
    set top [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::part_master} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MX"} {
            set bottom [expr {max($bottom, [$box yMax])}]
        } else {
            set top [expr {min($top, [$box yMin])}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    list [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]
}

# Pin regions are not kept in the database, so the pin and placement stages
# both declare them from the placed partitions.
proc pin_regions {} {
    lassign [spine_span] bottom top
    set middle [expr {($bottom + $top) / 2}]
    set west [get_ports $::west_patterns]
    set_io_pin_constraint -pin_names $west -region left:[expr {$bottom + $::corner_keepout}]-[expr {$top - $::corner_keepout}]
    set_io_pin_constraint -pin_names [get_ports xchg_*] -region right:*
    set_io_pin_constraint -pin_names [get_ports sync_*] -region right:[expr {$middle - 10}]-[expr {$middle + 10}]
}

# routed hold repair
# Register inputs within this margin of missing hold at FF on the extracted
# routes get one hold buffer for each step of the shortfall.
set hold_eco_margin 10.0
set hold_eco_step 10.0
set hold_eco_buffer BUFx2_ASAP7_75t_R
