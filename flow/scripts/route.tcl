set clock_tree_built 1
set load_from $::env(PNR_DIR)/groute.odb
source flow/scripts/load.tcl

# DETAILED ROUTE
# The global routes are not kept in the database, so they are made again first.
global_route
detailed_route -output_drc $out_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations -verbose 1

write_stage route
