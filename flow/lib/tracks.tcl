# the platform's tracks miss the cell pin grid, so Metal1 to Metal5 use the site pitches
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Where TopMetal1 carries signals, a wire with its spacing takes 3.28 um, and on the 2.28 um grid
# global routing would count one wire in a 7.2 um cell where two fit. make_tracks adds a pattern
# to those that a layer has, so the pitch is chosen here once.
if {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) eq "TopMetal1"} {
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
} else {
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
}
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
