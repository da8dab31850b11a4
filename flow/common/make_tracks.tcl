# signal layers on the cell grid
# The platform's own tracks use 0.42 um across Metal2 and Metal4, which
# misses the 0.48 um site pitch and slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# top metals
# TopMetal1's LEF pitch of 2.28 um is under its width and spacing (1.64 + 1.64 um).
# The router keeps other nets apart, but at the top, which routes signals on
# TopMetal1, it jogged one net between adjacent tracks with its two via pads
# closer than the 1.64 um space (TM1.b at sign-off). A level that routes signals
# there sets TOP_METAL1_PITCH to 3.28 um; a partition keeps only its supply pins
# on TopMetal1 and the LEF's pitch.
set top_metal1_pitch 2.28
if {[info exists ::env(TOP_METAL1_PITCH)]} {
  set top_metal1_pitch $::env(TOP_METAL1_PITCH)
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch $top_metal1_pitch -y_offset 1.64 -y_pitch $top_metal1_pitch
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
