# xru_top abstract at one corner (ABSTRACT_CORNER)

source [file dirname [info script]]/top_settings.tcl
set corner $::env(ABSTRACT_CORNER)

read_views $corner
source [file dirname [info script]]/abstract.tcl
