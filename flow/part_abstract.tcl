# xru_part abstract at one corner (ABSTRACT_CORNER)

source [file dirname [info script]]/part_settings.tcl
set corner $::env(ABSTRACT_CORNER)

foreach lib [corner_libs $corner] { read_liberty $lib }
source [file dirname [info script]]/abstract.tcl
