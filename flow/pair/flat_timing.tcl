fconfigure stdout -buffering line
set run $::env(FLAT_RUN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform_dir $::env(PNR_PLATFORM_DIR)
set work_dir [file dirname $::env(FLAT_OUT)]
set units {u_even u_odd}
source $::env(PNR_BLOCK_DIR)/setup.tcl
source flow/scripts/handoff_spare_gates.tcl

proc flat_fail {message} {
  global run mode corner
  puts "FAIL flat timing $run $mode $corner: $message"
  exit 1
}

# Runs a command with its messages in a log of its own, and fails on any error, or on any
# warning that the pattern does not pass.
proc logged {name pass command} {
  global work_dir run mode corner
  set path $work_dir/${run}_${mode}_${corner}_$name.log
  log_begin $path
  set failed [catch {uplevel #0 $command} message]
  log_end
  set file [open $path]
  set text [read $file]
  close $file
  puts -nonewline $text
  if {$failed} {
    flat_fail "$name stopped: $message"
  }
  set problems [lsearch -all -inline -regexp -not [regexp -all -inline -line {^(?:Warning|Error).*$} $text] $pass]
  if {[llength $problems] > 0} {
    flat_fail "$name gave [llength $problems] warnings or errors, first: [lindex $problems 0]"
  }
  return $text
}

proc readable {path} {
  if {![file readable $path] || [file size $path] == 0} {
    flat_fail "cannot read $path"
  }
  return $path
}

# LIBRARIES
foreach vt $vt_flavours {
  foreach group $liberty_groups {
    set name [string map [list % ${vt}VT_$corner] $group]
    set lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${name}.lib*]
    if {[llength $lib] != 1} {
      flat_fail "no single Liberty file for $name"
    }
    read_liberty [lindex $lib 0]
  }
}

# The SRAMs have a typical view only, which every corner reads.
set sram_masters {}
foreach lib $::env(FLAT_SRAM_LIBS) {
  read_liberty [readable $lib]
  lappend sram_masters [file rootname [file tail $lib]]
}

# The unit's functional views are hiz_cull_CORNER.lib and its shift views hiz_cull_shift_CORNER.lib.
if {$run eq "views"} {
  set library [expr {$mode eq "func" ? "hiz_cull_$corner" : "hiz_cull_${mode}_$corner"}]
  if {[catch {read_liberty [readable $::env(FLAT_VIEWS)/$library.lib]} message]} {
    flat_fail "reading $::env(FLAT_VIEWS)/$library.lib: $message"
  }
}

# NETLISTS
# Fill and tap cells were taken out of both netlists, so every cell must link.
if {$run eq "flat"} {
  logged read_unit {^$} [list read_verilog [readable $::env(FLAT_UNIT_NETLIST)]]
}
logged read_pair {^$} [list read_verilog [readable $::env(FLAT_PAIR_NETLIST)]]
logged link {^$} {link_design hiz_pair}
foreach unit $units {
  set instance [get_cells -quiet $unit]
  if {$instance eq "" || [get_property $instance ref_name] ne "hiz_cull"} {
    flat_fail "no hiz_cull instance $unit"
  }
  if {$run eq "flat" && ![get_property $instance is_hierarchical]} {
    flat_fail "$unit has no netlist"
  }
  if {$run eq "views" && [get_property $instance liberty_cell] eq ""} {
    flat_fail "$unit has no timing view"
  }
}
puts "flat timing $run $mode $corner: linked hiz_pair, [llength [get_cells -hierarchical *]] instances"

# PARASITICS
# Each unit takes its own SPEF under its instance. The pair's nets that end on unit pins carry
# the units' port wiring in the stitched SPEF, since the timer reads a net's wire at its top.
if {$run eq "flat"} {
  foreach unit $units {
    logged spef_$unit {^$} [list read_spef -path $unit [readable $::env(FLAT_UNIT_SPEF)]]
  }
}
logged spef_pair {^$} [list read_spef [readable $::env(FLAT_PAIR_SPEF)]]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
  flat_fail "no parasitic annotation report"
}
if {$partly > 0} {
  flat_fail "$partly drivers have parasitics that miss some of their pins"
}

# An output with no wire must also have no load (spare cells, unused sum and SRAM outputs).
set loaded_bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    flat_fail "unread line in the annotation report: $line"
  }
  set cell [expr {[get_ports -quiet $name] eq "" ? [get_full_name [get_cells -of_objects $pin]] : ""}]
  foreach load [get_fanout -from $pin -pin_levels 1 -flat] {
    if {[get_full_name $load] eq $name || [get_property $load direction] ne "input" || [get_property $load is_hierarchical]} {
      continue
    }
    if {[get_full_name [get_cells -of_objects $load]] ne $cell} {
      lappend loaded_bare $name
      break
    }
  }
}
if {[llength $loaded_bare]} {
  flat_fail "[llength $loaded_bare] drivers with loads have no parasitics, first [lindex $loaded_bare 0]"
}
puts "flat timing $run $mode $corner: every loaded driver annotated, $unannotated drivers without wire or load"

# SPARE GROUPS TURNED ON
# Freed before the constraints are read, so that the flops behind them are clocked and timed.
set freed {}
if {$run eq "flat"} {
  foreach unit $units {
    lappend freed {*}[free_netlist_spare_enables $unit/]
  }
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the pair's own registers, as sign-off
# takes them on the views, where the units are macros. Once the constraints have sourced the
# budget helper, its register list is cut to the pair's registers, in both runs.
proc pair_registers_only {} {
  if {[info commands ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
      dict for {pin corners} $pins {
        if {![regexp {^u_(even|odd)/} [get_full_name $pin]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}

proc after_source {command code result operation} {
  if {[file tail [lindex $command end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""} {
    pair_registers_only
  }
}

trace add execution source leave after_source
set ::env(SIGNOFF_CORNER) $corner
set clock_tree_built 1
set constraints [readable $::env(FLAT_CONSTRAINTS)/$mode.sdc]
logged constraints {No common period} [list read_sdc $constraints]
trace remove execution source leave after_source
if {[info commands ::clock_arrival::all_latencies] eq ""} {
  flat_fail "$constraints did not source the budget helper"
}
set_propagated_clock [all_clocks]

# UNITS' OWN EXCEPTIONS
# The unit's constraints bound its handshake between clk and hclk to one core period without a
# hold check. Here they are held to the paths that start or end at the unit's registers, as at
# the unit, where every register is its own. In shift mode the unit starts them at its
# registers only, so that scan_en is no crossing.
set unit_bound $::env(FLAT_UNIT_BOUND_PS)
if {$run eq "flat"} {
  foreach unit $units {
    foreach {from to} {hclk clk clk hclk} {
      set launch [get_cells [lsearch -all -inline -glob [lmap cell [all_registers -cells -clock $from] {get_full_name $cell}] $unit/*]]
      set capture [get_cells [lsearch -all -inline -glob [lmap cell [all_registers -cells -clock $to] {get_full_name $cell}] $unit/*]]
      if {![llength $launch] || ![llength $capture]} {
        flat_fail "no $from or $to register in $unit"
      }
      set_max_delay $unit_bound -ignore_clock_latency -from $launch -to [get_clocks $to]
      set_false_path -hold -from $launch -to [get_clocks $to]
      if {$mode eq "func"} {
        set_max_delay $unit_bound -ignore_clock_latency -from [get_clocks $from] -to $capture
        set_false_path -hold -from [get_clocks $from] -to $capture
      }
    }
  }
}

# A gate whose group is on passes every edge, whatever its SE. With its enable freed and SE on
# the shift enable, whose delay is set in shift mode, the timer passes no edge through it, so
# its SE is held at 0. A missing arrival reads as -INF, which Tcl takes for a number.
foreach gate $freed {
  set_case_analysis 0 [get_pins $gate/SE]
  set arrival [get_property [get_pins $gate/GCLK] arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e20} {
    flat_fail "no clock edge passes $gate, whose group is on"
  }
}

# REFERENCES
set out [open $::env(FLAT_OUT).part w]
puts $out "run\tmode\tcorner\tside\tclass\tslack_ps\tend\tstart\tthrough"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $out [join [list $run $mode $corner reference $clock none $pin none -] "\t"]
  puts "flat timing $run $mode $corner: $clock budgets count from $pin"
}

# ENDPOINTS
# Each endpoint's worst path in every group, classed by where it starts and ends: the pair's own
# logic, a unit, or a port.
set port_names {}
foreach port [get_ports *] {
  dict set port_names [get_full_name $port] 1
}

proc owner {name} {
  global port_names
  if {[dict exists $port_names $name]} {
    return port
  }
  if {[regexp {^(u_even|u_odd)/} $name -> unit]} {
    return $unit
  }
  return pair
}

# Paths from the resets fall under the bound of one core period to the first synchronizer
# stages, and class by where they end.
proc path_class {start end} {
  set from [owner $start]
  set to [owner $end]
  if {$start in {rst_n hresetn} && $to ne "port"} {
    return "resets>$to"
  }
  if {$from eq "port" || $to eq "port"} {
    return ports
  }
  return [expr {$from eq $to ? $from : "$from>$to"}]
}

set counts {}
foreach side {max min} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
      dict set worst $end [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  if {![dict size $worst]} {
    flat_fail "no $side path"
  }
  dict for {end item} $worst {
    lassign $item slack start
    puts $out [join [list $run $mode $corner $side [path_class $start $end] [format %.2f $slack] $end $start -] "\t"]
  }
  dict set counts $side [dict size $worst]
}

# PATHS INTO THE UNITS
# On the views a path into a unit ends at the unit's pin, and flat at a register inside it. The
# worst view endpoints on each unit's pins are timed flat through the same pin, so that the two
# can be compared path for path. A search through a pin takes about a quarter of a second, so
# only the worst ones are taken.
set through_count 0
if {$run eq "flat" && ![file exists $::env(FLAT_VIEWS_OUT)]} {
  puts "flat timing $run $mode $corner: no views table $::env(FLAT_VIEWS_OUT), so no path is timed through the unit pins"
} elseif {$run eq "flat"} {
  set file [open [readable $::env(FLAT_VIEWS_OUT)]]
  set lines [lrange [split [string trimright [read $file] "\n"] "\n"] 1 end]
  close $file
  foreach side {max min} {
    foreach unit $units {
      set pins {}
      foreach line $lines {
        lassign [split $line "\t"] - line_mode line_corner line_side - slack end
        if {$line_mode ne $mode || $line_corner ne $corner} {
          flat_fail "$::env(FLAT_VIEWS_OUT) holds $line_mode $line_corner"
        }
        if {$line_side eq $side && [string match $unit/* $end]} {
          lappend pins [list $slack $end]
        }
      }
      foreach item [lrange [lsort -real -index 0 $pins] 0 [expr {$::env(FLAT_THROUGH_PINS) - 1}]] {
        set pin [lindex $item 1]
        set best {}
        foreach path [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {[string is double -strict $slack] && ($best eq "" || $slack < [lindex $best 0])} {
            set best [list $slack [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
          }
        }
        if {$best eq ""} {
          flat_fail "no flat $side path through $pin, which the views time"
        }
        lassign $best slack end start
        puts $out [join [list $run $mode $corner $side [path_class $start $end] [format %.2f $slack] $end $start $pin] "\t"]
        incr through_count
      }
    }
  }
}
close $out
file rename -force $::env(FLAT_OUT).part $::env(FLAT_OUT)
puts "flat timing $run $mode $corner: [dict get $counts max] setup and [dict get $counts min] hold endpoints,\
  $through_count paths through unit pins, in $::env(FLAT_OUT)"

# CLOCK TREE
# Every pin from each clock port through buffers, inverters and clock gates, in the pair and on
# through the units' trees to their registers and SRAMs, with the spare gate that it sits behind.
# The walk also keeps each load's driving cell and the input that each cell was reached by, so
# that a register can be traced back to its root gate across the units' pins. A cell of any
# other kind on a clock path stops the session, since its fanout would go unmeasured.
#
# The timer's fanout crosses the units' pins but stops at a constant, such as the output of a
# spare gate that is still off, so the loads on the driver's own net are added as well.
proc clock_loads {driver on_cell} {
  set loads {}
  set source [get_full_name $driver]
  set candidates [get_fanout -from $driver -pin_levels 1 -flat]
  if {$on_cell} {
    lappend candidates {*}[get_pins -of_objects [get_nets -of_objects $driver]]
  }
  foreach pin $candidates {
    if {[get_full_name $pin] ne $source && [get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      dict set loads [get_full_name $pin] $pin
    }
  }
  return [dict values $loads]
}

proc clock_path_pins {port} {
  global clock_driver clock_input
  set pins {}
  set drivers [list [list [get_ports $port] - ""]]
  while {[llength $drivers] > 0} {
    set drivers [lassign $drivers item]
    lassign $item driver behind driver_cell
    foreach pin [clock_loads $driver [expr {$driver_cell ne ""}]] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set clock_driver([get_full_name $pin]) $driver_cell
      set below $behind
      if {[regexp {(^|/)spare_c\d+_gate$} $name]} {
        set below $name
      }
      lappend pins $pin $below
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|CKINV|ICG|HB)} $master]} {
        set clock_input($name) [get_full_name $pin]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pins $output $below
          lappend drivers [list $output $below $name]
        }
      } elseif {![get_property $pin is_register_clock] && $master ni $::sram_masters} {
        flat_fail "clock $port reaches [get_full_name $pin] of a $master, which the clock reports do not follow"
      }
    }
  }
  return $pins
}

# The root clock gate or spare gate that a register clock pin sits behind, free for none.
proc root_gate {pin} {
  global clock_driver clock_input
  set name [get_full_name $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![info exists clock_driver($name)] || $clock_driver($name) eq ""} {
      return free
    }
    set cell $clock_driver($name)
    if {[string match *.u_cell $cell] && [string match ICGx* [get_property [get_cells $cell] ref_name]]} {
      return [string range $cell 0 end-7]
    }
    if {[regexp {(^|/)spare_c\d+_gate$} $cell]} {
      return $cell
    }
    set name $clock_input($cell)
  }
  return free
}

if {$run eq "flat"} {
  set tree {}
  foreach clock [all_clocks] {
    dict set tree [get_name $clock] [clock_path_pins [get_name $clock]]
  }
}

# CLOCK ARRIVALS
# Every rising-edge register clock pin, flops and SRAMs, with its early and late arrival, as the
# unit's skew report gives them.
if {[info exists ::env(FLAT_CLOCK_OUT)] && $run eq "flat"} {
  set out [open $::env(FLAT_CLOCK_OUT).part w]
  puts $out "corner\tclock\tpin\tkind\tbehind\tearly_ps\tlate_ps"
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set kind [expr {[get_property $cell ref_name] in $sram_masters ? "macro" : "flop"}]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {[string is double -strict $early] && [string is double -strict $late] && $early <= $late} {
        set early [format %.2f $early]
        set late [format %.2f $late]
      } else {
        set early off
        set late off
      }
      puts $out [join [list $corner [get_name $clock] [get_full_name $pin] $kind [root_gate $pin] $early $late] "\t"]
    }
  }
  close $out
  file rename -force $::env(FLAT_CLOCK_OUT).part $::env(FLAT_CLOCK_OUT)
  puts "flat timing $run $mode $corner: clock arrivals in $::env(FLAT_CLOCK_OUT)"
}

# CLOCK-PATH SLEW
# The worst slew at every pin of the walk above.
if {[info exists ::env(FLAT_SLEW_OUT)] && $run eq "flat"} {
  set out [open $::env(FLAT_SLEW_OUT).part w]
  puts $out "corner\tclock\tpin\tbehind\tslew_ps"
  set count 0
  dict for {clock pins} $tree {
    foreach {pin behind} $pins {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      puts $out [join [list $corner $clock [get_full_name $pin] $behind [format %.2f $slew]] "\t"]
      incr count
    }
  }
  close $out
  file rename -force $::env(FLAT_SLEW_OUT).part $::env(FLAT_SLEW_OUT)
  puts "flat timing $run $mode $corner: $count clock-path pins in $::env(FLAT_SLEW_OUT)"
}
