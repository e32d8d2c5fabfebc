set stage $::env(CLASS_STAGE)
set clock_tree_built [expr {$stage ni {floorplan gplace place}}]
set load_from $::env(PNR_DIR)/$stage.odb
source flow/scripts/load.tcl
# A routed stage reads its extraction, or sign-off's in CLASS_SPEF.
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
} elseif {$stage eq "final"} {
  read_spef $out_dir/final.spef
} elseif {$stage eq "groute"} {
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Read again, the constraints pick the port budgets' reference register on these wires.
if {$clock_tree_built} {
  read_sdc_strict $::env(PNR_SDC)
}

# CLASSES
# The worst setup paths at the slow corner, one per endpoint, each put in the first class whose
# start or end point matches. Ports, clock-gate enables, resets and SRAM pins are judged first,
# since their budgets differ from a register path's.
set macro_pattern {u_macro/}
set class_patterns {
  reset       {^(rst_n|hresetn)$}
  port        {^(dep_|prim_|alloc_|ahb_|scan_)}
  bank_gate   {^u_bank_gate\..*/ENA$}
  gate_enable {/ENA$}
  sram        {u_macro/}
  lanes       {^u_(lane|xbar)}
  walker      {^u_walker}
  interlock   {^u_interlock}
  queue       {^u_queue}
  reload      {^u_(ingest|reduce|writer|sequencer|bank)}
  registers   {^u_(regs|ahb|core_reset|ahb_reset)}
}

proc path_class {start end} {
  global class_patterns
  foreach {class pattern} $class_patterns {
    if {[regexp $pattern $start] || [regexp $pattern $end]} {
      return $class
    }
  }
  return other
}

set count $::env(CLASS_PATHS)
set paths [find_timing_paths -path_delay max -corner $slow_corner -group_path_count $count \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  flow_fail "setup classes: no timed path"
}

# REPORT
set out [open $::env(CLASS_OUT) w]
puts $out "slack_ps\tclass\tstartpoint\tendpoint"
set worst {}
set members {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  puts $out [join [list [format %.1f $slack] $class $start $end] \t]
  dict incr members $class
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
  }
}
close $out

puts [format "%-12s %6s %10s" class paths worst_ps]
dict for {class slack} $worst {
  puts [format "%-12s %6d %10.1f" $class [dict get $members $class] $slack]
}

# The worst path of each kind whether or not it is among the worst overall.
set resets [get_ports {rst_n hresetn}]
set gates [get_pins -quiet -hierarchical */ENA]
set bank_gate [get_pins u_bank_gate.u_cell/ENA]
set inputs [get_ports {dep_* prim_* alloc_*} -filter "direction == input"]
set outputs [get_ports {dep_* prim_* alloc_*} -filter "direction == output"]
foreach {name selection} [list reset "-from {$resets}" gate_enable "-to {$gates}" bank_gate "-to {$bank_gate}" \
    core_inputs "-from {$inputs}" core_outputs "-to {$outputs}"] {
  set found [find_timing_paths -path_delay max -corner $slow_corner {*}$selection -group_path_count 1]
  if {[llength $found] == 0} {
    flow_fail "setup classes: no timed path for $name"
  }
  set path [lindex $found 0]
  puts [format "worst %-12s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
