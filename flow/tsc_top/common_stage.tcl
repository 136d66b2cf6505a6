# A common stage run on the top, with the macros' timing views loaded first

source [file dirname [info script]]/views.tcl
source $::env(COMMON_STAGE)
