set clock_tree_built 1
set load_from $::env(ECO_ODB)
source flow/scripts/load.tcl

# CHECKS
check_placement -verbose
check_supplies
check_antennas
drt::check_drc -output_file $out_dir/reports/final_drc.rpt
check_constraints $out_dir/reports/final_check_setup.rpt

# SAVE
# The DEF stays as spliced; the database and netlist are written from it.
write_db $out_dir/final.odb
write_verilog $out_dir/final.v

# PARASITICS AND REPORTS
extract_for_timing $out_dir/final.spef
report_design_area
stage_reports final
