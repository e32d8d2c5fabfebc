set clock_tree_built 1
set load_from $::env(PNR_DIR)/eco.odb
source flow/scripts/load.tcl

# FILL
# Every gap in every row gets a filler, as the layout checks want filled rows.
filler_placement $fill_cells
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supplies
check_antennas
drt::check_drc -output_file $out_dir/reports/final_drc.rpt
check_constraints $out_dir/reports/final_check_setup.rpt

# SAVE
# The database and the DEF are written before extraction, which drops the router's patches.
write_stage final

# PARASITICS AND REPORTS
extract_for_timing $out_dir/final.spef
report_design_area
stage_reports final
