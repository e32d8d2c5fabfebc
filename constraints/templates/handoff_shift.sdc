# The shift-mode timing views are written from the shift constraints with set_driving_cell turned
# off while that file is read, as the functional views are, because write_timing_model counts the
# clock port's driving cell into every arc.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
try {
    source @CONSTRAINTS@/shift.sdc
} finally {
    rename set_driving_cell {}
    rename set_driving_cell_kept set_driving_cell
}

