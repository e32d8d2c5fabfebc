set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNIT CLOCK PINS OFF
# The builder balances each unit's clock pin against the pair's registers by the unit's own
# insertion delay, and with u_odd's pin 400 um of channel from the clk pin it put the pins near
# 300 ps and the pair's registers near 620 ps at SS. The pins are taken off before the tree and
# joined after it, at the latency that the pair's registers leave them.
set unit_clock_pins {}
foreach unit {u_even u_odd} {
  foreach pin {clk hclk} {
    set iterm [[$block findInst $unit] findITerm $pin]
    lappend unit_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# TREE
# The trunks run up the channels on the upper layers, so the builder estimates its wires on M7.
# It aims at its own leaf slew, and the constraints' limit is restored for the long wires after.
set_max_transition -clock_path $clock_tree_slew [get_clocks {clk hclk}]
set_wire_rc -clock -layer M7
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable {*}$clock_tree_options

# GATED NETS
# A gated net of ten registers or fewer gets no tree from the builder. Each such net gets one
# buffer, so that every register is driven from the tree.
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}
set untreed 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $register_clocks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    insert_buffer -net [$net getName] -buffer_cell $clock_leaf_buffer \
      -buffer_name clkbuf_gate_leaf -net_name clknet_gate_leaf
    incr untreed
  }
}
puts "gated nets given a leaf buffer: $untreed"

# UNIT CLOCK PINS ON
# Each pin is joined to its clock's port by a trunk of the largest clock buffer: one beside the
# port, one at each turn of the way through the channels, one every 80 um between them and one
# beside the pin. u_odd's pins face the middle channel, so its trunk runs along the south
# channel, up the nearer side channel and back along the middle channel, about 430 um. Steps of
# 110 um left two trunk inputs at 65 ps against the 60 ps limit at SS, and the repair of long
# clock wires had strung six small buffers there (394 ps at SS).
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set middle_y [expr {$south_width + $unit_side + ($unit_pitch - $unit_side) / 2}]
set trunk_buffer [lindex $clock_buffers end]
set trunk_step 80.0

proc trunk_points {port_x pin_x pin_y} {
  global die_width west_width east_width middle_y south_width trunk_step
  set last [list $port_x 3.0]
  set points [list $last]
  set turns {}
  if {$pin_y > $middle_y - 10.0} {
    set channel_x [expr {$pin_x - $west_width / 2 < $die_width - $east_width / 2 - $pin_x ? $west_width / 2 : $die_width - $east_width / 2}]
    lappend turns [list $channel_x [expr {$south_width / 2}]] [list $channel_x $middle_y]
  }
  lappend turns [list $pin_x [expr {$pin_y - 2.0}]]
  foreach turn $turns {
    lassign $last x0 y0
    lassign $turn x1 y1
    set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $trunk_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set share [expr {double($step) / $steps}]
      lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set last $turn
  }
  return $points
}

foreach {iterm net} $unit_clock_pins {
  $iterm connect $net
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set port [lindex [$net getBTerms] 0]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {[$box yMin] / double($dbu)}]
  set points [trunk_points $port_x $pin_x $pin_y]
  foreach point $points {
    insert_buffer -load_pins [list $name] -buffer_cell $trunk_buffer -location $point \
      -buffer_name clkbuf_unit -net_name clknet_unit
  }
  puts "$name: trunk of [llength $points] buffers"
}
detailed_placement

set constraints [open $::env(PNR_FUNC_SDC)]
if {![regexp {set clock_transition_limits \{([^\}]*)\}} [read $constraints] -> clock_limits]} {
  flow_fail "$::env(PNR_FUNC_SDC) sets no clock_transition_limits"
}
close $constraints
set_max_transition -clock_path [dict get $clock_limits SS] [get_clocks {clk hclk}]
repair_clock_nets
detailed_placement

# UNITS LEVEL WITH THE PAIR'S REGISTERS
# On placement estimates here; the ECO levels them again on the routed wires.
set_propagated_clock [all_clocks]
set level_wires placement
source flow/hiz_pair/level.tcl
level_units
