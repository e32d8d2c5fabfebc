set clock_tree_built 1
set load_from $::env(PNR_DIR)/route.odb
source flow/scripts/load.tcl
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
extract_for_timing $out_dir/route.spef
set setup_before [worst_slack_ps max]
set hold_before [worst_slack_ps min]
report_port_reference clk
set slew_before [limit_share_pct slew]
set capacitance_before [limit_share_pct capacitance]
puts "eco: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps,\
  slew at $slew_before% and capacitance at $capacitance_before% of their limits before"
if {$setup_before >= 0 && $hold_before >= 0 && $slew_before <= 100 - $slew_margin
    && $capacitance_before <= 100 - $capacitance_margin} {
  puts "eco: nothing to repair"
  write_stage eco
  exit
}

# REPAIR
# Cells are recorded before the repair, so that every net of a new, resized or moved cell can
# lose its wires and be routed again. Hold repair here takes plain buffers, because a delay cell
# that it put on a net to two queue macros 20 um apart broke the slew limit once routed.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
place_hold_cells $before
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
detailed_placement
global_connect

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTE
detailed_route -output_drc $out_dir/reports/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter $route_iterations -verbose 1
check_placement -verbose
extract_for_timing $out_dir/eco.spef
puts "eco: setup [format %.1f [worst_slack_ps max]] ps, hold [format %.1f [worst_slack_ps min]] ps,\
  slew at [limit_share_pct slew]% and capacitance at [limit_share_pct capacitance]% of their limits after"
write_stage eco
