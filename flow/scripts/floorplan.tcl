set load_from netlist
source flow/scripts/load.tcl
source flow/scripts/scan.tcl

# The scan pins stay open until the stitching, so the netlist is checked before the swap.
check_constraints $out_dir/reports/synth_check_setup.rpt

# FLOORPLAN
source $block_dir/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
check_macros

# SCAN FLOPS
scan_swap_flops

# TAPS AND KEEP-OUTS
# Rows within the halo of a macro are cut, which keeps cells off its pins.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] \
  -row_min_width $row_min_width

# POWER GRID
source $block_dir/pdn.tcl
check_supplies -floorplanning

# SAVE
report_design_area
write_stage floorplan
