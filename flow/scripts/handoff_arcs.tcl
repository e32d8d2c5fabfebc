# Ports whose arcs are compared between the flat block and its timing view, with the clock that
# each is timed against. Functional mode takes one port on each side and handshake. Shift mode
# takes every chain, scan_en against both clocks and the two resets.
set arc_mode $::env(HANDOFF_MODE)
if {$arc_mode eq "func"} {
  set constraints [open $::env(PNR_FUNC_SDC)]
  set text [read $constraints]
  close $constraints
  foreach clock {clk hclk} {
    if {![regexp "create_clock -name $clock -period (\\S+)" $text -> clock_period($clock)]} {
      error "$::env(PNR_FUNC_SDC): no period for $clock"
    }
  }
  set arc_clocks [list clk $clock_period(clk) hclk $clock_period(hclk)]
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
} elseif {$arc_mode eq "shift"} {
  set arc_clocks {clk 10000 hclk 10000}
  set arc_ports {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set clock [expr {$chain < 15 ? "clk" : "hclk"}]
    lappend arc_ports "scan_in\[$chain\]" input $clock "scan_out\[$chain\]" output $clock
  }
  lappend arc_ports scan_en input clk scan_en input hclk
  lappend arc_ports rst_n reset clk rst_n reset hclk hresetn reset clk hresetn reset hclk
} else {
  error "no arcs for mode $arc_mode"
}

# A level of hardened units also compares ports whose paths cross into or out of the units
# (HANDOFF_UNIT_ARCS, port direction clock), in both modes.
if {[info exists ::env(HANDOFF_UNIT_ARCS)]} {
  lappend arc_ports {*}$::env(HANDOFF_UNIT_ARCS)
}

# Inputs whose arcs the views must carry, besides the compared ones: every input that reaches a
# register or macro data pin through logic. In functional mode scan_en is held at 0 by case
# analysis, so it has no arcs, and the resets have setup alone in both modes.
set held_ports [expr {$arc_mode eq "func" ? {scan_en} : {}}]
set setup_only_ports {rst_n hresetn}

# Data pins that the input's net reaches through logic, followed from the netlist alone so that a
# clock held off at a gate cannot hide them. At a hardened unit's pin the walk goes on with the
# unit's own net of that port.
proc read_endpoints {port data_pins register_cells} {
  set ends {}
  set seen {}
  set nets [list [get_nets -quiet [get_full_name $port]]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} {
        lappend nets [get_nets -quiet [get_full_name $pin]]
        continue
      }
      if {[dict exists $data_pins [get_full_name $pin]]} {
        lappend ends [get_full_name $pin]
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[dict exists $register_cells [get_full_name $cell]]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend nets [get_nets -quiet -of_objects $output]
      }
    }
  }
  return $ends
}

# Each port is timed from its clock's edge at the clk or hclk pin, with no uncertainty and the
# constraints' load of 5 fF. A port timed against both clocks keeps a delay for each, so its
# delays against every clock are taken off first.
proc constrain_arcs {} {
  global arc_ports
  set_clock_uncertainty 0 [all_clocks]
  set delayed {}
  foreach {port direction clock} $arc_ports {
    set object [get_ports $port]
    if {$direction eq "output"} {
      set_output_delay 0 -clock $clock $object
      set_load 5 $object
    } elseif {$port in $delayed} {
      set_input_delay 0 -clock $clock -add_delay $object
    } else {
      foreach other [all_clocks] {
        unset_input_delay -clock $other $object
      }
      set_input_delay 0 -clock $clock $object
      lappend delayed $port
    }
  }

  # The resets' bound of one core period counts from the pin and ignores clock latency. A view
  # cannot hold that, because its setup arcs count from the clock pin with the tree's delay in
  # them, so the resets are compared as setup against each clock and the bound is taken off.
  set resets [lsort -unique [lmap {port direction clock} $arc_ports {
    if {$direction ne "reset"} continue
    set port
  }]]
  if {[llength $resets] > 0} {
    unset_path_exceptions -setup -from [get_ports $resets]
  }
}

# {port clock check ps}: setup and hold of each input, setup alone of each reset, and latest and
# earliest clock-to-output of each output.
proc measure_arcs {} {
  global arc_ports
  set figures {}
  foreach {port direction clock} $arc_ports {
    set period [get_property [get_clocks $clock] period]
    set delays [expr {$direction eq "reset" ? {max} : {max min}}]
    foreach delay $delays {
      if {$direction eq "output"} {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -sort_by_slack]
      } else {
        set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
          -sort_by_slack]
      }
      set key $direction-$delay
      if {[llength $paths] == 0} {
        lappend figures $port $clock $key {}
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      set value [dict get [list input-max [expr {$period - $slack}] input-min [expr {-$slack}] \
        reset-max [expr {$period - $slack}] output-max [expr {$period - $slack}] output-min $slack] $key]
      lappend figures $port $clock $key $value
    }
  }
  return $figures
}

proc check_name {key} {
  dict get {input-max setup input-min hold reset-max setup output-max clock_to_output_max
    output-min clock_to_output_min} $key
}
