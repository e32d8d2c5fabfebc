# The units' clock pins should see the same latency, and the pair's registers should follow
# them by the units' own register mean behind their pins (unit_clock_insertion), so that the
# pair's registers stand level with the units' registers. The earlier pin is delayed to the
# later one, then whichever side is early gets buffers: the pins leaf buffers beside them, the
# pair's registers trunk buffers ahead of the tree's root, or ahead of each register where a
# clock has a few. level_wires says whether each step estimates the wires from the placement
# or keeps the extracted ones.

proc level_estimate {} {
  global level_wires
  if {$level_wires eq "placement"} {
    estimate_parasitics -placement
  }
}

proc clock_arrival {pin} {
  level_estimate
  get_property [get_pins $pin] arrival_max_rise
}

proc pair_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
    if {![$master isBlock]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  level_estimate
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Buffers of kind CELL go in ahead of PIN, each beside the pin's instance, until the arrival
# at PIN (or the mean at MEASURE, when given) comes within 10 ps of TARGET.
proc delay_pin {pin target cell {measure ""}} {
  if {$measure eq ""} {
    set measure [list $pin]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [split $pin /] inst_name pin_name
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set added 0
  while {[mean_arrival $measure] < $target - 10.0 && $added < 24} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -load_pins [list $pin] -buffer_cell $cell -location [list $x $y] \
      -buffer_name clkbuf_delay -net_name clknet_delay
    detailed_placement
    incr added
  }
  return $added
}

# Levels both clocks and returns the number of buffers added.
proc level_units {} {
  global unit_clock_insertion clock_leaf_buffer clock_buffers register_early_limit
  set total 0
  foreach {clock insertion} $unit_clock_insertion {
    set registers [pair_register_pins $clock]
    set pins [list u_even/$clock u_odd/$clock]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin}]]
    foreach pin $pins {
      set added [delay_pin $pin $latest $clock_leaf_buffer]
      puts "clock $clock: $pin delayed by $added leaf buffers to the later pin"
      incr total $added
    }

    set mean [mean_arrival $registers]
    if {$mean > $latest + $insertion + 10.0} {
      foreach pin $pins {
        set added [delay_pin $pin [expr {$mean - $insertion}] $clock_leaf_buffer]
        puts "clock $clock: $pin delayed by $added leaf buffers"
        incr total $added
      }
    } elseif {[llength $registers] <= 10} {
      foreach register $registers {
        set added [delay_pin $register [expr {$latest + $insertion}] $clock_leaf_buffer]
        puts "clock $clock: $register delayed by $added leaf buffers"
        incr total $added
      }
    } else {
      # The tree's roots are the port's loads other than the units' trunks.
      set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && ![string match clkbuf_unit* [[$iterm getInst] getName]]} {
          set root [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          set added [delay_pin $root [expr {$latest + $insertion}] [lindex $clock_buffers end] $registers]
          puts "clock $clock: the pair's tree from $root delayed by $added trunk buffers"
          incr total $added
        }
      }
    }

    # A register that the tree left well ahead of the others takes leaf buffers up to the limit,
    # since flat skew counts it against the latest register inside the units. In the first
    # closure layout the rst_n synchronizer's second stage stood 42 ps ahead of the pair's mean
    # at SS and set the flat skew at 81.8 ps.
    set mean [mean_arrival $registers]
    foreach register $registers {
      if {[clock_arrival $register] < $mean - $register_early_limit} {
        set added [delay_pin $register [expr {$mean - $register_early_limit + 10.0}] $clock_leaf_buffer]
        puts "clock $clock: $register early, delayed by $added leaf buffers"
        incr total $added
      }
    }

    set mean [mean_arrival $registers]
    foreach pin $pins {
      set arrival [clock_arrival $pin]
      puts [format "clock %s: %s at %.1f ps, the pair's %d registers at %.1f ps on average, %.1f ps later" \
        $clock $pin $arrival [llength $registers] $mean [expr {$mean - $arrival}]]
    }
  }
  return $total
}
