# routing capacity that the placer sees
source [file join [file dirname [info script]] ../common/routing_layers.tcl]
source [file join [file dirname [info script]] strips.tcl]
