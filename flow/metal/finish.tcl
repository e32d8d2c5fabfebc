set clock_tree_built 1
set load_from $::env(METAL_ODB)
source flow/scripts/load.tcl
source flow/scripts/spare_gates.tcl

# CHECKS
check_placement -verbose
check_supplies
check_antennas
drt::check_drc -output_file $out_dir/reports/final_drc.rpt
if {![file exists $out_dir/reports/final_drc.rpt] || [file size $out_dir/reports/final_drc.rpt] > 0} {
  flow_fail "design rule violations, or no report, in $out_dir/reports/final_drc.rpt"
}

# SAVE
# The DEF stays as spliced. The database, netlist and SPEF are written before any enable is freed.
write_db $out_dir/final.odb
write_verilog $out_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
