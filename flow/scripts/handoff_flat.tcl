set corner $::env(HANDOFF_CORNER)
set source_dir $::env(HANDOFF_SOURCE)
set platform_dir $::env(PNR_PLATFORM_DIR)
source $::env(PNR_BLOCK_DIR)/setup.tcl
source flow/scripts/handoff_arcs.tcl
source flow/scripts/handoff_spare_gates.tcl

# LIBRARIES
foreach vt $vt_flavours {
  foreach group $liberty_groups {
    set name [string map [list % ${vt}VT_$corner] $group]
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${name}.lib*] 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# DESIGN
# A level of hardened units takes the unit's SPEF under each unit and its own joined to it.
set units [expr {[info exists ::env(HANDOFF_UNITS)] ? $::env(HANDOFF_UNITS) : {}}]
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(PNR_DESIGN)

foreach unit $units {
  read_spef -path $unit $::env(HANDOFF_UNIT_SPEF)
}
read_spef $::env(HANDOFF_PARASITICS)

# Turned-on spare gates are freed before the constraints are read. Freed after them, a gate
# still passed no edge in shift mode, and the flat arcs missed its flops' scan_en paths.
free_netlist_spare_enables
foreach unit $units {
  free_netlist_spare_enables $unit/
}

# The constraints are read with the port budgets counted from the clock edge, not from the mean
# arrival. Every compared port gets a delay of 0 below, and the timer cannot take off a delay that
# has a reference pin once the port has two of them (scan_en in shift mode).
set clock_tree_built 0
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# RESET BOUNDS
# Each reset's worst path under its bound of one core period, pin to first synchronizer stage
# with its setup time, without clock uncertainty and without a driver. The top's own path to the
# pin has the rest of the bound.
if {[info exists ::env(HANDOFF_RESETS)]} {
  set constraints [open $::env(PNR_FUNC_SDC)]
  regexp {create_clock -name clk -period (\S+)} [read $constraints] -> bound
  close $constraints
  set_clock_uncertainty 0 [all_clocks]
  set out [open $::env(HANDOFF_RESETS).part w]
  puts $out "port\tendpoint\tpart_ps\tbound_ps"
  foreach port {rst_n hresetn} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -sort_by_slack] 0]
    if {$path eq ""} {
      puts "FAIL flat timing: no path from $port under its bound"
      exit 1
    }
    set part [expr {$bound - [get_property $path slack]}]
    puts $out [join [list $port [get_full_name [get_property $path endpoint]] [format %.1f $part] $bound] "\t"]
  }
  close $out
  file rename -force $::env(HANDOFF_RESETS).part $::env(HANDOFF_RESETS)
}

# ARCS
constrain_arcs
set out [open $::env(HANDOFF_FLAT) w]
puts $out "port\tclock\tcheck\tps"
foreach {port clock key value} [measure_arcs] {
  if {$value eq ""} {
    puts "FAIL flat timing: no path for [check_name $key] at $port against $clock"
    exit 1
  }
  puts $out [join [list $port $clock [check_name $key] [format %.1f $value]] "\t"]
}
close $out
puts "flat timing: $arc_mode $corner arcs in $::env(HANDOFF_FLAT)"

# READ INPUTS
# Every input that reaches a data pin must have setup and hold paths here, and the view check
# then asks the view for the same arcs against the clock found here.
if {[info exists ::env(HANDOFF_READS)]} {
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  set register_cells {}
  foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
  }
  set out [open $::env(HANDOFF_READS).part w]
  puts $out "port\tclock\tchecks\tfirst_endpoint"
  set count 0
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set ends [read_endpoints $port $data_pins $register_cells]
    if {[llength $ends] == 0 || $name in $held_ports} {
      continue
    }
    set checks [expr {$name in $setup_only_ports ? {max} : {max min}}]
    set clock ""
    foreach delay $checks {
      set path [lindex [find_timing_paths -from $port -path_delay $delay -sort_by_slack] 0]
      if {$path eq ""} {
        puts "FAIL flat timing: no [expr {$delay eq "max" ? "setup" : "hold"}] path from $name, which reaches [lindex $ends 0]"
        exit 1
      }
      if {$clock eq ""} {
        set clock [get_name [get_property $path endpoint_clock]]
      }
    }
    puts $out [join [list $name $clock [lmap delay $checks {expr {$delay eq "max" ? "setup" : "hold"}}] [lindex $ends 0]] "\t"]
    incr count
  }
  close $out
  file rename -force $::env(HANDOFF_READS).part $::env(HANDOFF_READS)
  puts "flat timing: $count inputs read, in $::env(HANDOFF_READS)"
}
