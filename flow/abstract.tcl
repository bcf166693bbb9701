# Abstract of the routed level at one corner

# One corner a session, because with several loaded every view takes the slow
# clock-to-output. The SDC has no set_driving_cell, which the view would
# otherwise count into every arc.
set out $build/abstract
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc $out/view.sdc
set_propagated_clock [all_clocks]
read_spef $build/final/$design.spef

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
