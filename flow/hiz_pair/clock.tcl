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

# ONE-LOAD BUFFERS ON THEIR CHANNEL'S MIDDLE
# The builder bisects the whole die, units included, so the branches to the stages at the north
# and east edges are strings of buffers with one load each, and it puts each buffer beside its
# load. In run 033 one such buffer drove 115 um of the north channel, and its load saw 62.7 ps of
# slew at SS. Each one-load buffer moves to the middle of the shortest channel path between its
# driver and its load, in two passes, which evens the wires along a string without a new buffer.
set die [$block getDieArea]
set grid_step 4.0
set grid_columns [expr {int(ceil([$die dx] / double($dbu) / $grid_step))}]
set grid_rows [expr {int(ceil([$die dy] / double($dbu) / $grid_step))}]
set grid_open {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {($column + 0.5) * $grid_step * $dbu}]
    set y [expr {($row + 0.5) * $grid_step * $dbu}]
    set open 1
    foreach unit {u_even u_odd} {
      set box [[$block findInst $unit] getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set open 0
      }
    }
    lappend grid_open $open
  }
}

proc grid_cell {inst} {
  global grid_step grid_columns grid_rows dbu
  set box [$inst getBBox]
  set column [expr {min($grid_columns - 1, int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $grid_step))}]
  set row [expr {min($grid_rows - 1, int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $grid_step))}]
  expr {$row * $grid_columns + $column}
}

proc grid_distances {start} {
  global grid_columns grid_rows grid_open
  set distance [lrepeat [expr {$grid_columns * $grid_rows}] -1]
  lset distance $start 0
  set front [list $start]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      set row [expr {$cell / $grid_columns}]
      set column [expr {$cell % $grid_columns}]
      set step [expr {[lindex $distance $cell] + 1}]
      foreach {dr dc} {0 1 0 -1 1 0 -1 0} {
        set r [expr {$row + $dr}]
        set c [expr {$column + $dc}]
        if {$r < 0 || $c < 0 || $r >= $grid_rows || $c >= $grid_columns} {
          continue
        }
        set neighbour [expr {$r * $grid_columns + $c}]
        if {[lindex $distance $neighbour] < 0 && [lindex $grid_open $neighbour]} {
          lset distance $neighbour $step
          lappend next $neighbour
        }
      }
    }
    set front $next
  }
  return $distance
}

proc one_load_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_unit* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] || [llength [$input getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set drivers [lmap iterm [$input getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [llength $drivers] == 1} {
      lappend found [list $inst [[lindex $drivers 0] getInst] [[lindex $loads 0] getInst]]
    }
  }
  return $found
}

set moved 0
for {set pass 0} {$pass < 2} {incr pass} {
  foreach item [one_load_buffers] {
    lassign $item inst driver load
    set from [grid_cell $driver]
    set to [grid_cell $load]
    set from_distance [grid_distances $from]
    set to_distance [grid_distances $to]
    set total [lindex $from_distance $to]
    if {$total <= 2} {
      continue
    }
    set best -1
    set best_offset 0
    for {set cell 0} {$cell < [llength $from_distance]} {incr cell} {
      set a [lindex $from_distance $cell]
      set b [lindex $to_distance $cell]
      if {$a < 0 || $b < 0 || $a + $b != $total} {
        continue
      }
      set offset [expr {abs(2 * $a - $total)}]
      if {$best < 0 || $offset < $best_offset} {
        set best $cell
        set best_offset $offset
      }
    }
    if {$best < 0 || $best == [grid_cell $inst]} {
      continue
    }
    set master [$inst getMaster]
    set x [expr {int((($best % $grid_columns) + 0.5) * $grid_step * $dbu - [$master getWidth] / 2)}]
    set y [expr {int((($best / $grid_columns) + 0.5) * $grid_step * $dbu - [$master getHeight] / 2)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  detailed_placement
}
puts "one-load clock buffers moved to their channel's middle: $moved moves in two passes"

# LONG STRINGS
# The pair's whole tree hangs from one such string, from the south clock pin round the west
# channel to the north edge, some 620 um in five wires of about 124 um. In run 035 the wire from
# clkbuf_2_0_0 turned between M7 tracks among the depth bus and read 74.7 ps of slew at SS, while
# a straight one of the same length read 50.8 ps. A string whose wires average more than
# clock_string_step gets more buffers of its kind, and all its buffers stand evenly along the
# channel path. The extra delay is common to every pair register, and the levelling follows it.
proc grid_path {from to} {
  global grid_columns
  set distance [grid_distances $from]
  set path [list $to]
  set cell $to
  while {$cell != $from} {
    set step [expr {[lindex $distance $cell] - 1}]
    set row [expr {$cell / $grid_columns}]
    set column [expr {$cell % $grid_columns}]
    foreach {dr dc} {0 1 0 -1 1 0 -1 0} {
      set neighbour [expr {($row + $dr) * $grid_columns + $column + $dc}]
      if {$neighbour >= 0 && $neighbour < [llength $distance] && [lindex $distance $neighbour] == $step} {
        set cell $neighbour
        break
      }
    }
    lappend path $cell
  }
  return [lreverse $path]
}

proc single_load {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

set string_links {}
foreach item [one_load_buffers] {
  lassign $item inst driver load
  dict set string_links [$inst getName] [list [$driver getName] [$load getName]]
}
set added_to_strings 0
dict for {name link} $string_links {
  lassign $link driver_name load_name
  if {[dict exists $string_links $driver_name]} {
    continue
  }
  set tail_name $name
  while {[dict exists $string_links [lindex [dict get $string_links $tail_name] 1]]} {
    set tail_name [lindex [dict get $string_links $tail_name] 1]
  }
  set head_driver [$block findInst $driver_name]
  set tail_load [$block findInst [lindex [dict get $string_links $tail_name] 1]]
  set path [grid_path [grid_cell $head_driver] [grid_cell $tail_load]]
  set length [expr {([llength $path] - 1) * $grid_step}]
  set members [list [$block findInst $name]]
  while {[[lindex $members end] getName] ne $tail_name} {
    lappend members [single_load [lindex $members end]]
  }
  set wires [expr {[llength $members] + 1}]
  set needed [expr {int(ceil($length / $clock_string_step))}]
  if {$needed <= $wires} {
    continue
  }

  set master [[[lindex $members end] getMaster] getName]
  for {set extra 0} {$extra < $needed - $wires} {incr extra} {
    set output [[[lindex $members end] findITerm Y] getNet]
    insert_buffer -net [$output getName] -buffer_cell $master -buffer_name clkbuf_string -net_name clknet_string
    lappend members [single_load [lindex $members end]]
  }
  set count [llength $members]
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $members $index]
    set cell [lindex $path [expr {int(round(($index + 1) * ([llength $path] - 1) / double($count + 1)))}]]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {int((($cell % $grid_columns) + 0.5) * $grid_step * $dbu - $width / 2)}] \
      [expr {int((($cell / $grid_columns) + 0.5) * $grid_step * $dbu - $height / 2)}]
    $inst setPlacementStatus PLACED
  }
  incr added_to_strings [expr {$needed - $wires}]
  puts [format "string from %s to %s: %.0f um, %d buffers in %d wires" $driver_name [$tail_load getName] \
    $length $count [expr {$count + 1}]]
}
if {$added_to_strings} {
  detailed_placement
}
puts "long strings given $added_to_strings more buffers"

# UNIT CLOCK PINS ON
# Each pin is joined to its clock's port by a trunk of the largest clock buffer: one beside the
# port, one at each turn of the way through the channels, one every 80 um between them and one
# beside the pin. u_odd's pins face the middle channel, so its trunk runs along the south
# channel, up the nearer side channel and back along the middle channel, about 430 um. Steps of
# 110 um left two trunk inputs at 65 ps against the 60 ps limit at SS, and the repair of long
# clock wires had strung six small buffers there (394 ps at SS).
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

# ROOTS AT THE PORTS
# The builder puts the root of the pair's own tree among its sinks. hclk has one sink, the
# data-phase select, and its root 39 um of wire from the port left the port's net, which also
# feeds the units' trunks below, at 70.4 ps at SS. A root more than 10 um from its port moves
# beside it.
foreach port_name {clk hclk} {
  set port [$block findBTerm $port_name]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  foreach load [[$port getNet] getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match clkbuf_0_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $port_x) + $y > 10 * $dbu} {
      $inst setLocation [expr {$port_x - [[$inst getMaster] getWidth] / 2}] [expr {round(3.0 * $dbu)}]
      $inst setPlacementStatus PLACED
      puts "$port_name: root [$inst getName] moved beside the port"
    }
  }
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

# RESET TRUNKS
# The resets reach u_odd's pins in the middle channel by the same way round as its clocks. In run
# 033 the placement's repair had strung seven two-drive buffers on hresetn (300 ps at SS), and
# the bound to u_odd's AHB synchronizer missed by 8.4 ps flat. Each reset to u_odd now leaves the
# port's buffer on its own trunk of reset buffers at the clock trunks' points, which the later
# repairs leave as it is. The buffers are held too: in run 035 repair had sized them down to
# BUFx3, and in run 036 to BUFx2, which missed the bound by 20.6 ps.
foreach port_name {rst_n hresetn} {
  set iterm [[$block findInst u_odd] findITerm $port_name]
  set port [$block findBTerm $port_name]
  set root [$port getNet]
  foreach load [$root getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set root [[$inst findITerm Y] getNet]
    }
  }
  set old [$iterm getNet]
  if {$old ne $root} {
    $iterm disconnect
    $iterm connect $root
    scan_drop_dead_repeaters $old
  }
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set box [$iterm getBBox]
  set points [trunk_points $port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}]]
  foreach point $points {
    insert_buffer -load_pins [list u_odd/$port_name] -buffer_cell $reset_trunk_buffer -location $point \
      -buffer_name reset_trunk -net_name reset_trunk_net
  }
  foreach net [$block getNets] {
    if {[string match reset_trunk_net* [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match reset_trunk* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  puts "u_odd/$port_name: reset trunk of [llength $points] buffers"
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
