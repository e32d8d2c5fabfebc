set corner $::env(HANDOFF_CORNER)
set design $::env(PNR_DESIGN)
set library $::env(HANDOFF_LIBRARY)
set work_dir $::env(HANDOFF_WORK)
set pessimism_limit $::env(HANDOFF_PESSIMISM_PS)
set optimism_limit $::env(HANDOFF_OPTIMISM_PS)
source flow/scripts/handoff_arcs.tcl
set label [expr {$arc_mode eq "func" ? "timing view $corner" : "timing view $arc_mode $corner"}]

proc check_fail {message} {
  global label
  puts "FAIL $label: $message"
  exit 1
}

# VIEW
if {[catch {read_liberty $::env(HANDOFF_VIEW)} message]} {
  check_fail "reading $::env(HANDOFF_VIEW): $message"
}
set cell [get_lib_cells -quiet $library/$design]
if {$cell eq ""} {
  check_fail "no cell $design in library $library"
}

# Inputs that the layout reads, from the flat session: each needs setup and hold arcs in the view
# against the clock that captures it there.
set reads {}
if {[info exists ::env(HANDOFF_READS)]} {
  if {[catch {open $::env(HANDOFF_READS)} file]} {
    check_fail "no table of read inputs: $file"
  }
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] port clock checks
    if {$clock eq "" || $checks eq ""} {
      check_fail "unread line in $::env(HANDOFF_READS): $line"
    }
    lappend reads $port $clock $checks
  }
  close $file
  if {[llength $reads] == 0} {
    check_fail "$::env(HANDOFF_READS) lists no input"
  }
}

# A wrapper with one instance of the view, its clocks and the compared ports on ports of the
# same names. The bits of a bus share one port as wide as the highest bit compared.
set wrapper_ports [dict create clk {input 0} hclk {input 0}]
foreach {port direction clock} $arc_ports {
  set width 0
  if {![regexp {^(\w+)\[(\d+)\]$} $port -> port bit]} {
    set bit -1
  }
  if {[dict exists $wrapper_ports $port]} {
    set width [lindex [dict get $wrapper_ports $port] 1]
  }
  set width [expr {max($width, $bit + 1)}]
  dict set wrapper_ports $port [list [expr {$direction eq "output" ? "output" : "input"}] $width]
}
foreach {port clock checks} $reads {
  set width 0
  if {![regexp {^(\w+)\[(\d+)\]$} $port -> port bit]} {
    set bit -1
  }
  if {[dict exists $wrapper_ports $port]} {
    set width [lindex [dict get $wrapper_ports $port] 1]
  }
  dict set wrapper_ports $port [list input [expr {max($width, $bit + 1)}]]
}
# A bus of the wrapper must be as wide as the view's, or its bits meet the wrong pins.
set file [open $::env(HANDOFF_VIEW)]
set view_text [read $file]
close $file
set type_widths {}
foreach {match type width} [regexp -all -inline {type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?bit_width\s*:\s*(\d+)} $view_text] {
  dict set type_widths $type $width
}
set bus_widths {}
foreach {match bus type} [regexp -all -inline {bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?} $view_text] {
  if {[dict exists $type_widths $type]} {
    dict set bus_widths $bus [dict get $type_widths $type]
  }
}
dict for {port shape} $wrapper_ports {
  if {[lindex $shape 1] > 0} {
    if {![dict exists $bus_widths $port]} {
      check_fail "no bus $port in the view"
    }
    dict set wrapper_ports $port [list [lindex $shape 0] [dict get $bus_widths $port]]
  }
}
set wrapper [open $work_dir/wrapper_${arc_mode}_$corner.v w]
puts $wrapper "module view_top ([join [dict keys $wrapper_ports] {, }]);"
dict for {port shape} $wrapper_ports {
  lassign $shape direction width
  puts $wrapper [expr {$width > 0 ? "  $direction \[[expr {$width - 1}]:0\] $port;" : "  $direction $port;"}]
}
puts $wrapper "  $design u_view ([join [lmap port [dict keys $wrapper_ports] {string cat .$port ($port)}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work_dir/wrapper_${arc_mode}_$corner.v
link_design view_top

# The top times the view with propagated clocks and the block's OCV on cell delays. With ideal
# clocks the timer takes the view's tree delay off every arc.
foreach {clock period} $arc_clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
constrain_arcs

# COMPARISON
set flat {}
set file [open $::env(HANDOFF_FLAT)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] port clock check value
  dict set flat $port $clock $check $value
}
close $file

# A port is named with its clock where it is compared against both.
set clocks_of {}
foreach {port direction clock} $arc_ports {
  dict lappend clocks_of $port $clock
}
proc port_name {port clock} {
  global clocks_of
  expr {[llength [lsort -unique [dict get $clocks_of $port]]] > 1 ? "$port against $clock" : $port}
}

set failed 0
set compared 0
set out [open $::env(HANDOFF_COMPARE) w]
puts $out "port\tclock\tcheck\tflat_ps\tview_ps\tview_minus_flat_ps"
foreach {port clock key value} [measure_arcs] {
  set check [check_name $key]
  if {$value eq ""} {
    puts "FAIL $label: no $check arc at [port_name $port $clock]"
    incr failed
    continue
  }
  if {![dict exists $flat $port $clock $check]} {
    check_fail "no flat figure for $check at [port_name $port $clock]"
  }
  set reference [dict get $flat $port $clock $check]
  set difference [expr {$value - $reference}]
  puts $out [join [list $port $clock $check $reference [format %.1f $value] [format %.1f $difference]] "\t"]
  incr compared

  # A longer setup, hold or latest output time is pessimistic, and so is a shorter earliest one.
  set pessimism [expr {$check eq "clock_to_output_min" ? -$difference : $difference}]
  if {$pessimism > $pessimism_limit || $pessimism < -$optimism_limit} {
    puts "FAIL $label: $check at [port_name $port $clock] is [format %.1f $value] ps against [format %.1f $reference] ps flat"
    incr failed
  }
}
close $out

# Read inputs that are not compared above get a delay of 0 against their clock.
set compared_inputs [lmap {port direction clock} $arc_ports {
  if {$direction eq "output"} continue
  set port
}]
foreach {port clock checks} $reads {
  if {$port ni $compared_inputs} {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
}
set missing 0
foreach {port clock checks} $reads {
  foreach check $checks {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    if {[llength [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]] == 0} {
      puts "FAIL $label: no $check arc at $port against $clock, which the layout reads"
      incr missing
    }
  }
}
incr failed $missing

# The constraints give the resets no hold check, so a hold arc in the view would be new.
foreach {port direction clock} $arc_ports {
  if {$direction eq "reset" && [llength [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay min]] > 0} {
    puts "FAIL $label: hold arc at $port against $clock, which the constraints do not check"
    incr failed
  }
}
if {$failed} {
  exit 1
}
set read_note [expr {[llength $reads] ? ", and the arcs of all [expr {[llength $reads] / 3}] inputs that the layout reads" : ""}]
puts "PASS $label: $compared arcs within $optimism_limit ps optimistic and $pessimism_limit ps pessimistic of flat timing$read_note"
