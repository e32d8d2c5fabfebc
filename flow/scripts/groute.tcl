set clock_tree_built 1
set load_from $::env(PNR_DIR)/clock.odb
source flow/scripts/load.tcl

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/reports/congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing

# The constraints pick the port budgets' reference register as they are read, before any wire,
# and it can then sit several ps off the mean arrival. Read again, they pick it on these wires.
if {$port_reference_on_wires} {
  read_sdc_strict $::env(PNR_SDC)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_port_reference clk
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# The kit's delay cells serve hold repair alone. The ECO takes plain buffers. A delay cell is
# weak, so each one moves beside its loads, and the slew repair that follows buffers what it
# still drives too far.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
set_dont_use $hold_cells
place_hold_cells $before
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repaired.rpt
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supplies
check_constraints $out_dir/reports/groute_check_setup.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
stage_reports groute
write_stage groute
