# The strips' region adjustments of the placement are left out here. The
# router applies them on top of the layer adjustments, and they cut the row
# of gcells along the north edge of the column to a few tracks.
source [file join [file dirname [info script]] ../common/global_route.tcl]
