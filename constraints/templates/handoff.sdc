# The timing views are written from the functional constraints with set_driving_cell turned off
# while that file is read. OpenROAD's write_timing_model counts the clock port's driving cell into
# every arc (13 ps of clock-to-output and 10 ps of setup at SS on this block), and the GPU top
# sets its own drivers. The layout tool gave the same view with and without them.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
try {
    source @CONSTRAINTS@/func.sdc
} finally {
    rename set_driving_cell {}
    rename set_driving_cell_kept set_driving_cell
}
