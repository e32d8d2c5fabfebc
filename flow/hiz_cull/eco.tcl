set clock_tree_built 1
set load_from $::env(PNR_DIR)/route.odb
source flow/scripts/load.tcl
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
extract_for_timing $out_dir/route.spef
if {$port_reference_on_wires} {
  read_sdc_strict $::env(PNR_SDC)
}
set setup_before [worst_slack_ps max]
set hold_before [worst_slack_ps min]
report_port_reference clk
set slew_before [limit_share_pct slew]
set capacitance_before [limit_share_pct capacitance]
puts "eco: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps,\
  slew at $slew_before% and capacitance at $capacitance_before% of their limits before"

# CLOCK-PATH SLEW
# The clock stage holds the tree to the constraints' limit at SS on placement estimates, which
# read a few ps low on some leaf nets once routed. Here the routed wires are extracted, and the
# driver of every clock pin within the margin of the limit takes the next larger buffer or gate of
# its kind. The final extraction, after fill, reads up to 3 ps above this one.
set constraints [open $::env(PNR_FUNC_SDC)]
if {![regexp {set clock_transition_limits \{([^\}]*)\}} [read $constraints] -> clock_limits]} {
  flow_fail "$::env(PNR_FUNC_SDC) sets no clock_transition_limits"
}
close $constraints
set clock_slew_limit [expr {[dict get $clock_limits SS] - $clock_slew_margin}]
set clock_sizes {
  {BUFx4f BUFx8 BUFx12f BUFx16f}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}

proc late_clock_drivers {limit} {
  set block [ord::get_db_block]
  set pins [all_registers -edge_triggered -clock_pins]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [string match clkbuf* [$inst getName]]} {
      lappend pins [get_pins [$inst getName]/A]
    } elseif {[string match ICG* $master]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  set late {}
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne ""} {
      dict lappend late [get_full_name [get_cells -of_objects $driver]] [format %.1f $slew]
    }
  }
  return $late
}

proc next_size {master sizes} {
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind flavour]} {
    return ""
  }
  foreach ladder $sizes {
    set step [lsearch $ladder $kind]
    if {$step >= 0 && $step < [llength $ladder] - 1} {
      return [lindex $ladder [expr {$step + 1}]]_$flavour
    }
  }
  return ""
}

set late_clocks [late_clock_drivers $clock_slew_limit]
puts "eco: [dict size $late_clocks] clock drivers with a pin over $clock_slew_limit ps"

# REPAIR
# Cells are recorded before the repair, so that every net of a new, resized or moved cell can
# lose its wires and be routed again. Hold repair here takes plain buffers, because a delay cell
# that it put on a net to two queue macros 20 um apart broke the slew limit once routed.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# Every net of a cell that is new, resized or moved since BEFORE loses its wires and is routed again.
proc route_changed {before} {
  global out_dir signal_layers route_iterations
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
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

  detailed_route -output_drc $out_dir/reports/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter $route_iterations -verbose 1
  check_placement -verbose
  extract_for_timing $out_dir/eco.spef
}

set before [cell_places]
global_route -start_incremental
dict for {driver slews} $late_clocks {
  set master [[[$block findInst $driver] getMaster] getName]
  set larger [next_size $master $clock_sizes]
  if {$larger eq ""} {
    puts "eco: $driver ($master) is the largest of its kind, pins at [lsort -real -decreasing $slews] ps stay"
    continue
  }
  replace_cell $driver $larger
  puts "eco: $driver $master -> $larger, pins at up to [lindex [lsort -real -decreasing $slews] 0] ps"
}
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
place_hold_cells $before

# POWER RECOVERY
# Paths with slack beyond the recovery margin at SS take smaller cells and higher thresholds,
# which cut the workload's switching, internal and leakage power.
repair_timing -recover_power $power_recovery_percent -setup_margin $power_recovery_margin
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
detailed_placement
global_connect

route_changed $before
puts "eco: setup [format %.1f [worst_slack_ps max]] ps, hold [format %.1f [worst_slack_ps min]] ps,\
  slew at [limit_share_pct slew]% and capacitance at [limit_share_pct capacitance]% of their limits after"
puts "eco: [dict size [late_clock_drivers $clock_slew_limit]] clock drivers with a pin over $clock_slew_limit ps after"

# HOLD ON THE NEW WIRES
# Power recovery resizes cells after the hold repair, and their nets are routed anew, so a few
# endpoints can end under the margin on the new wires. With eco_hold_rounds above 1, hold is
# repaired again on this extraction and the changed nets are routed again. A delay cell that
# drives an SRAM input alone read 299 ps (93% of the limit) at SS, so the slew and capacitance
# repair follows, as it does after the first round.
for {set round 1} {$round < $eco_hold_rounds && [worst_slack_ps min] < $hold_margin} {incr round} {
  set before [cell_places]
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
  place_hold_cells $before
  repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
  detailed_placement
  global_connect
  route_changed $before
  puts "eco: hold round $round: setup [format %.1f [worst_slack_ps max]] ps, hold [format %.1f [worst_slack_ps min]] ps"
}
write_stage eco
