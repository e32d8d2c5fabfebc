set load_from $::env(PNR_DIR)/place.odb
source flow/scripts/load.tcl
source flow/scripts/scan.tcl

# TREES
source $block_dir/clock.tcl

# SCAN ORDER
scan_restitch
estimate_parasitics -placement
detailed_placement
report_clock_skew -digits 1 > $out_dir/reports/clock_tree_skew.rpt

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, which the constraints can take only once the
# tree stands.
set clock_tree_built 1
read_sdc_strict $::env(PNR_SDC)
estimate_parasitics -placement
# Hold waits for global route, whose wires are close enough to sign-off's to set the margin by.
# The repair gives back whatever slack lies beyond its aim, in threshold voltage and size, and no
# later stage takes that back, so it aims higher here than at global route and in the ECO.
repair_timing -setup -setup_margin $clock_setup_margin
detailed_placement
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supplies
check_constraints $out_dir/reports/clock_check_setup.rpt

# REPORTS
estimate_parasitics -placement
report_design_area
stage_reports clock
write_stage clock
