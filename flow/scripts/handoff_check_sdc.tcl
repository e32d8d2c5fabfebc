set design $::env(PNR_DESIGN)
set platform_dir $::env(PNR_PLATFORM_DIR)
set netlist $::env(HANDOFF_NETLIST)
set constraints $::env(HANDOFF_CONSTRAINTS)
set name [file tail $constraints]
source $::env(PNR_BLOCK_DIR)/setup.tcl

proc check_fail {message} {
  global name
  puts "FAIL sdc $name: $message"
  exit 1
}

# LIBRARIES
foreach vt $vt_flavours {
  foreach group $liberty_groups {
    set lib_name [string map [list % ${vt}VT_SS] $group]
    set lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${lib_name}.lib*]
    if {[llength $lib] != 1} {
      check_fail "no single Liberty file for $lib_name"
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

# CONSTRAINTS
# The read has a log of its own, so that the netlist's warnings about fill and tap cells without
# a Liberty view stay out of the count. The port budgets take the mean clock arrival of the built
# tree, as on the routed block.
if {![file readable $constraints]} {
  check_fail "cannot read $constraints"
}
set clock_tree_built 1
set read_log $::env(HANDOFF_WORK)/sdc_read_$name.log
log_begin $read_log
set failed [catch {read_sdc $constraints} message]
log_end
if {$failed} {
  check_fail "the read stopped: $message"
}
if {[catch {open $read_log} file]} {
  check_fail "cannot read the log $read_log"
}
set problems [regexp -all -inline -line {^(?:Warning|Error).*$} [read $file]]
close $file
if {[llength $problems] > 0} {
  check_fail "warnings or errors: [llength $problems], first: [lindex $problems 0]"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
  check_fail "no clock defined"
}
puts "PASS sdc $name: read on [file tail $netlist] with the SS Liberty, clocks [join $clocks { and }], no warning or error"
