set design $::env(PNR_DESIGN)
set platform_dir $::env(PNR_PLATFORM_DIR)
set netlist $::env(HANDOFF_NETLIST)
set parasitics $::env(HANDOFF_PARASITICS)
source $::env(PNR_BLOCK_DIR)/setup.tcl

proc check_fail {message} {
  puts "FAIL spef: $message"
  exit 1
}

# Warning and error lines that the timer wrote to a log.
proc logged_problems {path} {
  if {[catch {open $path} file]} {
    check_fail "cannot read the log $path"
  }
  set lines [regexp -all -inline -line {^(?:Warning|Error).*$} [read $file]]
  close $file
  return $lines
}

# LIBRARIES
foreach vt $vt_flavours {
  foreach group $liberty_groups {
    set name [string map [list % ${vt}VT_SS] $group]
    set lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${name}.lib*]
    if {[llength $lib] != 1} {
      check_fail "no single Liberty file for $name"
    }
    read_liberty [lindex $lib 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# NETLIST
if {[catch {read_verilog $netlist} message] || [catch {link_design $design} message]} {
  check_fail "reading $netlist: $message"
}

# PARASITICS
# Every warning of the read counts, since a SPEF net or pin that the netlist lacks only warns. A
# level of hardened units reads the unit's SPEF under each unit first.
set units [expr {[info exists ::env(HANDOFF_UNITS)] ? $::env(HANDOFF_UNITS) : {}}]
set read_log $::env(HANDOFF_WORK)/spef_read.log
log_begin $read_log
set failed 0
foreach unit $units {
  if {!$failed && [catch {read_spef -path $unit $::env(HANDOFF_UNIT_SPEF)} message]} {
    set failed 1
    set parasitics $::env(HANDOFF_UNIT_SPEF)
  }
}
if {!$failed} {
  set failed [catch {read_spef $parasitics} message]
}
log_end
if {$failed} {
  check_fail "reading $parasitics: $message"
}
set problems [logged_problems $read_log]
if {[llength $problems] > 0} {
  check_fail "warnings reading $parasitics: [llength $problems], first: [lindex $problems 0]"
}

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.\n(.*)$} \
      $report -> unannotated_count unannotated_list partial_count partial_list]} {
  check_fail "no annotation report: [string range $report 0 200]"
}
if {$partial_count > 0} {
  check_fail "partly annotated drivers: $partial_count, first: [string trim [lindex [split $partial_list \n] 0]]"
}

# A driver without a load (or without a net, for an unconnected output) has no wire, so the
# extractor writes no net for it. Every other unannotated driver fails.
set unloaded {}
set loaded {}
foreach line [split $unannotated_list \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string first / $name] >= 0} {
    set driver [get_pins -quiet $name]
  } else {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    check_fail "cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} {
    lappend loaded $name
  } else {
    lappend unloaded $name
  }
}
if {[llength $unloaded] + [llength $loaded] != $unannotated_count} {
  check_fail "the report counts $unannotated_count unannotated drivers and lists [expr {[llength $unloaded] + [llength $loaded]}]"
}
if {[llength $unloaded] > 0} {
  puts "spef: [llength $unloaded] outputs without a load have no wire and no parasitics, first [lindex $unloaded 0]"
}
if {[llength $loaded] > 0} {
  check_fail "nets with loads but no parasitics: [llength $loaded], first driven by [lindex $loaded 0]"
}
set under [expr {[llength $units] ? ", with [file tail $::env(HANDOFF_UNIT_SPEF)] under [join $units { and }]," : ""}]
puts "PASS spef: [file tail $parasitics]$under annotates every net with a load among the [llength [get_nets -hierarchical *]] nets of [file tail $netlist]"
