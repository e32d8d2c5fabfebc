# Hold slack at one corner (HOLD_CORNER, fast by default) of every endpoint within reach of the
# repair, from a stage's database on its own wire estimate or on a given SPEF.
set clock_tree_built 1
set load_from $::env(HOLD_ODB)
source flow/scripts/load.tcl

set hold_corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
if {[info exists ::env(HOLD_SPEF)]} {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
} else {
  estimate_parasitics -global_routing
}

# As in the flow's own stages, the port reference is picked again on these wires when the
# level's settings ask for it.
if {$port_reference_on_wires} {
  read_sdc_strict $::env(PNR_SDC)
}

set out [open $::env(HOLD_OUT) w]
puts $out "endpoint\tslack_ps"
foreach path [find_timing_paths -path_delay min -corner $hold_corner -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 60] {
  puts $out "[get_full_name [get_property $path endpoint]]\t[format %.2f [get_property $path slack]]"
}
close $out
