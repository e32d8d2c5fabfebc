set load_from $::env(PNR_DIR)/gplace.odb
source flow/scripts/load.tcl

# REPAIR
# Every port gets a buffer of its own, as sign-off wants between a port and the logic.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
global_connect

# CHECKS
check_placement -verbose
check_macros
check_supplies
check_constraints $out_dir/reports/place_check_setup.rpt

# REPORTS
estimate_parasitics -placement
report_design_area
stage_reports place

write_stage place
