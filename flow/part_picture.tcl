# xru_part routed layout picture

source [file dirname [info script]]/part_settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build/final/$design.def

# The M5 and M6 straps would cover the cells and the signal wires, so they are
# left out.
set options {}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -resolution 0.15 {*}$options $build/picture/$design.png
