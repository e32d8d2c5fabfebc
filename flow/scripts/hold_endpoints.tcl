# Hold slack at the fast corner of every endpoint within reach of the repair, from a stage's
# database on its own wire estimate or on a given SPEF.
set clock_tree_built 1
set load_from $::env(HOLD_ODB)
source flow/scripts/load.tcl

if {[info exists ::env(HOLD_SPEF)]} {
  read_spef -corner fast $::env(HOLD_SPEF)
} else {
  estimate_parasitics -global_routing
}

set out [open $::env(HOLD_OUT) w]
puts $out "endpoint\tslack_ps"
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 60] {
  puts $out "[get_full_name [get_property $path endpoint]]\t[format %.2f [get_property $path slack]]"
}
close $out
