source [file join [file dirname [info script]] ../common/global_route.tcl]
source [file join [file dirname [info script]] strips.tcl]
