# signal layers on the cell grid
# The platform's own tracks use 0.42 um across Metal2 and Metal4, which
# misses the 0.48 um site pitch and slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# top metals
# TopMetal1's LEF pitch of 2.28 um is under its width and spacing (1.64 + 1.64 um).
# The router keeps other nets apart, but it jogged one net between adjacent tracks
# with its two via pads closer than the 1.64 um space (TM1.b at sign-off), so the
# tracks are 3.28 um apart.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
