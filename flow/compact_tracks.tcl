# Routing tracks on the cells' pin grid, TopMetal1 at its own pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
set pitch $::env(PEA_TOP_METAL1_PITCH)
make_tracks TopMetal1 -x_offset [expr {$pitch / 2}] -x_pitch $pitch -y_offset [expr {$pitch / 2}] -y_pitch $pitch
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
