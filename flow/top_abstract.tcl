# xru_top abstract: the LEF, and the timing view of one corner (ABSTRACT_CORNER)

source [file dirname [info script]]/top_settings.tcl
set corner $::env(ABSTRACT_CORNER)
set out $build/abstract

# One corner a session, because with several loaded every view takes the slow
# clock-to-output. The SDC has no set_driving_cell, which the view would
# otherwise count into every arc.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_lef $part_lef
foreach lib [corner_libs $corner] { read_liberty $lib }
read_liberty $sram_lib
read_liberty [part_lib $corner]
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc $out/view.sdc
set_propagated_clock [all_clocks]
read_spef $build/final/$design.spef

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
