source flow/hiz_cull/eco.tcl

# UNITS LEVEL WITH THE PAIR'S REGISTERS ON THE ROUTED WIRES
# The clock stage levels the units' clock pins against the pair's registers on placement
# estimates, which read the pair's tree about 100 ps slower than its routed wires (572 against
# 464 ps at SS), so the registers stood only 162 ps behind the pins. The routed wires decide:
# buffers go in where a side is early, their nets are routed and extracted again, and setup and
# hold are repaired once more, since the shift moves every path between the pair and the units.
set level_wires extracted
source flow/hiz_pair/level.tcl
for {set round 0} {$round < 2} {incr round} {
  set before [cell_places]
  global_route -start_incremental
  set added [level_units]
  detailed_placement
  global_connect
  route_changed $before
  puts "eco: levelling round $round added $added clock buffers"
  if {$added == 0} {
    break
  }
}

# The last repair keeps a wider margin than the unit's, since sign-off's extraction reads the
# pair's long channel wires slower than the flow's: a unit-to-unit scan link of 400 um read
# -18.7 ps at sign-off where the flow read more than +5 ps.
set before [cell_places]
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
place_hold_cells $before
detailed_placement
global_connect
route_changed $before
puts "eco: after levelling, setup [format %.1f [worst_slack_ps max]] ps, hold [format %.1f [worst_slack_ps min]] ps"
write_stage eco
