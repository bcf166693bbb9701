# xru_top routed layout picture

source [file dirname [info script]]/top_settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_lef $part_lef
read_def $build/final/$design.def

# The supply straps above M6 would hide the cells and the signal wires, so
# they are left out.
set options {}
foreach layer {M8 M9 V7 V8} { lappend options -display_option [list Layers/$layer false] }
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -resolution 0.5 {*}$options $build/${design}_routed.png
