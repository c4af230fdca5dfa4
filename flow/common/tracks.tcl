# Routing tracks on the cell grid

# Put Metal1 to Metal5 on the site pitch (0.48 um) and the row grid (0.42 um)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Put TopMetal1 on its width plus spacing (1.64 + 1.64 um)
# On the platform's 2.28 um pitch no two neighbouring tracks can both carry a
# wire, but global routing counts them all, so it promised TopMetal1 half as
# much again as the detailed router could use.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
