# Ports whose arcs are compared between the flat block and its timing view, one on each side and
# handshake, with the clock that they belong to.
set arc_ports {
  prim_valid input clk
  dep_valid input clk
  alloc_ready input clk
  ahb_hsel input hclk
  alloc_valid output clk
  prim_ready output clk
  dep_ready output clk
  ahb_hreadyout output hclk
}

# Each port is timed from its clock's edge at the clk or hclk pin, with no uncertainty and the
# functional constraints' load of 5 fF.
proc constrain_arcs {} {
  global arc_ports
  set_clock_uncertainty 0 [all_clocks]
  foreach {port direction clock} $arc_ports {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load 5 [get_ports $port]
    }
  }
}

# {port check ps}: setup and hold of each input, latest and earliest clock-to-output of each output.
proc measure_arcs {} {
  global arc_ports
  set figures {}
  foreach {port direction clock} $arc_ports {
    set period [get_property [get_clocks $clock] period]
    foreach delay {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -sort_by_slack]
      } else {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -sort_by_slack]
      }
      if {[llength $paths] == 0} {
        lappend figures $port $direction-$delay {}
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      set value [dict get [list input-max [expr {$period - $slack}] input-min [expr {-$slack}] \
        output-max [expr {$period - $slack}] output-min $slack] $direction-$delay]
      lappend figures $port $direction-$delay $value
    }
  }
  return $figures
}

proc check_name {key} {
  dict get {input-max setup input-min hold output-max clock_to_output_max output-min clock_to_output_min} $key
}
