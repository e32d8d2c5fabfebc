set corner $::env(HANDOFF_CORNER)
set design $::env(PNR_DESIGN)
set work_dir $::env(HANDOFF_WORK)
set pessimism_limit $::env(HANDOFF_PESSIMISM_PS)
set optimism_limit $::env(HANDOFF_OPTIMISM_PS)
source flow/scripts/handoff_arcs.tcl

proc check_fail {message} {
  global corner
  puts "FAIL timing view $corner: $message"
  exit 1
}

# VIEW
if {[catch {read_liberty $::env(HANDOFF_VIEW)} message]} {
  check_fail "reading $::env(HANDOFF_VIEW): $message"
}
set cell [get_lib_cells -quiet ${design}_$corner/$design]
if {$cell eq ""} {
  check_fail "no cell $design in library ${design}_$corner"
}

# A wrapper with one instance of the view, its clocks and the compared ports on ports of the
# same names.
set ports [list clk input clk hclk input hclk {*}$arc_ports]
set wrapper [open $work_dir/wrapper_$corner.v w]
puts $wrapper "module view_top ([join [lmap {port direction clock} $ports {set port}] {, }]);"
foreach {port direction clock} $ports {
  puts $wrapper "  $direction $port;"
}
puts $wrapper "  $design u_view ([join [lmap {port direction clock} $ports {string cat .$port ($port)}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work_dir/wrapper_$corner.v
link_design view_top

# The top times the view with propagated clocks and the block's OCV on cell delays. With ideal
# clocks the timer takes the view's tree delay off every arc.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
constrain_arcs

# COMPARISON
set flat {}
set file [open $::env(HANDOFF_FLAT)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] port check value
  dict set flat $port $check $value
}
close $file

set failed 0
set out [open $::env(HANDOFF_COMPARE) w]
puts $out "port\tcheck\tflat_ps\tview_ps\tview_minus_flat_ps"
foreach {port key value} [measure_arcs] {
  set check [check_name $key]
  if {$value eq ""} {
    puts "FAIL timing view $corner: no $check arc at $port"
    incr failed
    continue
  }
  if {![dict exists $flat $port $check]} {
    check_fail "no flat figure for $check at $port"
  }
  set reference [dict get $flat $port $check]
  set difference [expr {$value - $reference}]
  puts $out [join [list $port $check $reference [format %.1f $value] [format %.1f $difference]] "\t"]

  # A longer setup, hold or latest output time is pessimistic, and so is a shorter earliest one.
  set pessimism [expr {$check eq "clock_to_output_min" ? -$difference : $difference}]
  if {$pessimism > $pessimism_limit || $pessimism < -$optimism_limit} {
    puts "FAIL timing view $corner: $check at $port is [format %.1f $value] ps against [format %.1f $reference] ps flat"
    incr failed
  }
}
close $out
if {$failed} {
  exit 1
}
puts "PASS timing view $corner: [expr {[llength $arc_ports] / 3 * 2}] arcs within $optimism_limit ps optimistic and $pessimism_limit ps pessimistic of flat timing"
