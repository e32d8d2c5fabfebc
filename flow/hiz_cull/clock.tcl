set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOT CLOCK GATES
# The gates of the clock_gate wrapper hang on the clk port's net. They go to the centre of the
# spine, straight above the clk pin, where the tree's root is, so that every gated tree starts
# from the same point.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set root_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICGx* [[$inst getMaster] getName]] && [string match *.u_cell [$inst getName]]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 5} {
  flow_fail "found [llength $root_gates] root clock gates on clk, expected 5"
}
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [expr {round(0.27 * $dbu)}]
set index 0
foreach gate $root_gates {
  set width [[$gate getMaster] getWidth]
  set x [expr {$root_x + ($index % 2 == 0 ? -$width - $dbu / 2 : $dbu / 2)}]
  set y [expr {$root_y + ($index / 2) * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "root gate [$gate getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  incr index
}
detailed_placement
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
}

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Their clock pins are taken off before the tree. After it, each gets a leaf buffer of
# its own beside the pin, driven from the net that feeds the nearest leaf buffer of the same
# clock net, so that it sits at the registers' depth of the tree.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      lappend macro_clocks $iterm $net
    }
  }
}
if {!$hang_macro_clocks} {
  set macro_clocks {}
}
foreach {iterm net} $macro_clocks {
  $iterm disconnect
}
puts "macro clock pins taken off: [expr {[llength $macro_clocks] / 2}]"

# TREE
# The builder sizes its leaves to the clock-path limit in force. At the constraints' 60 ps it put
# more leaf current into the spine's upper rows, where the VDD drop went over 3% (run 022), so
# it builds to its own aim and the constraints' limit is restored before the long wires are
# buffered. The finished tree is held to the constraints' limit at every corner.
set_max_transition -clock_path $clock_tree_slew [get_clocks {clk hclk}]
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable {*}$clock_tree_options

# A leaf net is one that drives a register clock pin. The leaves below a net are found by
# following the tree's buffers.
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}

proc is_register_clock {iterm} {
  global register_clocks
  dict exists $register_clocks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_register_clock $iterm]} {
        set leaf 1
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaf_gap [expr {round(2.5 * $dbu)}]
foreach {iterm net} $macro_clocks {
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $net] {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {[string match BUF* [[$driver getMaster] getName]] && ($best eq "" || $distance < $best_distance)} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "no leaf buffer on [$net getName] for [[$iterm getInst] getName]"
  }

  # The new buffer stands outside the macro's pin edge, in the channel.
  set macro [[$iterm getInst] getBBox]
  set x [expr {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x ? [$macro xMin] - $leaf_gap : [$macro xMax] + $leaf_gap}]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  $iterm connect [[$best findITerm A] getNet]
  insert_buffer -load_pins [list $name] -buffer_cell [[$best getMaster] getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro
}
puts "macro clock pins given leaf buffers: [expr {[llength $macro_clocks] / 2}]"

# GATED NETS
# The tree builder leaves a gated net of ten registers or fewer without a tree. Each such net
# gets one buffer, so that every register is driven from the tree.
set untreed 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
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

# LONG CLOCK WIRES
# The builder can leave a trunk wire long enough to break the constraints' clock-path slew limit,
# which the data repairs leave alone. Those wires get buffers here.
set constraints [open $::env(PNR_FUNC_SDC)]
if {![regexp {set clock_transition_limits \{([^\}]*)\}} [read $constraints] -> clock_limits]} {
  flow_fail "$::env(PNR_FUNC_SDC) sets no clock_transition_limits"
}
close $constraints
set clock_slew_limit [dict get $clock_limits SS]
set_max_transition -clock_path $clock_slew_limit [get_clocks {clk hclk}]
repair_clock_nets

# TRUNK DRIVE
# A trunk buffer that feeds many leaves, or one long wire, can leave a clock pin over the limit,
# which the long-wire repair does not mend. The driver of each such net takes the next larger
# clock buffer, or the next larger clock gate. Where the driver is the largest already, a repeater halfway along the wire only
# mends a far pin: on a net with many loads the repeater's own input is late again in the next
# round. With clock_trunk_split set, such a net is split instead. A copy of its driver, on the
# same input net and so at the same depth, takes the half of the loads farther from it, and both
# move to the middle of their halves. A repeater ahead of another repeater stops the stage.
proc split_clock_net {driver number} {
  set block [ord::get_db_block]
  set net [[$driver findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }

  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set first [lrange $loads 0 [expr {$half - 1}]]
  set second [lrange $loads $half end]
  lassign [$driver getLocation] driver_x driver_y
  set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
  set first_end [lindex [lindex $first end] $axis]
  set second_start [lindex [lindex $second 0] $axis]
  if {abs($driver_at - $first_end) > abs($driver_at - $second_start)} {
    lassign [list $second $first] first second
  }

  set master [$driver getMaster]
  set copy [odb::dbInst_create $block $master clkbuf_split_$number]
  set copy_net [odb::dbNet_create $block clknet_split_$number]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach load $second {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach inst [list $driver $copy] group [list $first $second] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "trunk drive: [$net getName] split, [llength $second] of [llength $loads] loads to [$copy getName]"
  return 1
}

# Inputs of clock buffers and gates over the limit, by the instance that drives their net.
proc late_clock_inputs {limit} {
  estimate_parasitics -placement
  set late {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [string match clkbuf* [$inst getName]]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      continue
    }
    set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set net [$input getNet]
    if {$slew > $limit && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      dict lappend late [[$net getFirstOutput] getInst] $input
    }
  }
  return $late
}

# Routing reads some leaf nets several ps slower than these placement estimates, so the repair
# aims clock_stage_margin under the limit.
set trunk_limit [expr {$clock_slew_limit - $clock_stage_margin}]
set_propagated_clock [all_clocks]
set repeaters 0
set splits 0
set trunk_rounds [expr {$clock_trunk_split ? 5 : 3}]
for {set round 0} {$round < $trunk_rounds} {incr round} {
  set late [late_clock_inputs $trunk_limit]
  set changed 0
  dict for {driver inputs} $late {
    set master [[$driver getMaster] getName]
    set size [lsearch $clock_buffers $master]
    if {$size >= 0 && $size < [llength $clock_buffers] - 1} {
      replace_cell [$driver getName] [lindex $clock_buffers [expr {$size + 1}]]
      incr changed
      continue
    }
    # A clock gate takes the next drive of its kind, up to x5; a spare group's gate keeps its
    # kind, which the spare check holds.
    if {[regexp {^ICGx([1-4])_(ASAP7_75t_\w+)$} $master -> drive vt] && ![string match spare_* [$driver getName]]} {
      replace_cell [$driver getName] ICGx[expr {$drive + 1}]_$vt
      incr changed
      continue
    }
    if {$clock_trunk_split && $size >= 0 && [split_clock_net $driver $splits]} {
      incr splits
      incr changed
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach input $inputs {
      set load [$input getInst]
      if {[string match clkbuf_repeat* [$load getName]]} {
        flow_fail "trunk drive: [[$input getNet] getName] is over $trunk_limit ps at the repeater [$load getName], which a repeater ahead of it would not mend"
      }
      lassign [$load getLocation] load_x load_y
      set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
      set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
      insert_buffer -load_pins [list [$load getName]/[[$input getMTerm] getName]] \
        -buffer_cell [lindex $clock_buffers 1] -location [list $x $y] \
        -buffer_name clkbuf_repeat -net_name clknet_repeat
      incr repeaters
      incr changed
    }
  }
  puts "trunk drive round $round: [dict size $late] nets over $trunk_limit ps, $changed changes, $repeaters repeaters and $splits splits in all"
  if {$changed == 0} {
    break
  }
}
if {$clock_trunk_split && $changed > 0} {
  set late [late_clock_inputs $trunk_limit]
  if {[dict size $late] > 0} {
    flow_fail "trunk drive: nets still over $trunk_limit ps after $trunk_rounds rounds:\
      [lmap driver [dict keys $late] {[[lindex [dict get $late $driver] 0] getNet] getName}]"
  }
}

# CLOCK BUFFERS BETWEEN THE STRAPS
# A clock buffer draws more current than any other cell. One midway between two M7 VDD straps
# takes it through 4 um of M1 rail, and one at a row end beside a macro through the rail's
# only side: the worst VDD drop of three trials lay at queue clock buffers so placed, 9 to 10
# mV above the rows next to them. Moved onto the VDD straps, they put the same 4 um into the
# VSS rail instead (3.98% on VSS). Each clock buffer therefore moves to the nearest point midway
# between a VDD and a VSS strap, 2 um from each, that lies in its own row piece clear of the
# piece's ends, and legalization follows.
# Two buffers at one point, or at the points on either side of it, share the stretch of rail
# between two stacks of a net: two queue leaf buffers 1.2 um apart on one rail read 3.16% on
# VDD, 8 mV above the stack beside them. A point is therefore taken only while no buffer stands
# on either rail of the row at it or at its neighbours. A row two, four or six rows away has rails of
# its own, so the nearest free point within one strap pitch is taken there too, and a buffer
# with none stays at the nearest point in its row.
set straps {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] $net]
      }
    }
  }
}
set straps [lsort -unique -integer -index 0 $straps]
set strap_gap [ord::microns_to_dbu [expr {$m7_strap_pitch / 2 + 0.5}]]
set columns {}
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  if {[lindex $left 1] ne [lindex $right 1] && [lindex $right 0] - [lindex $left 0] <= $strap_gap} {
    lappend columns [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
  }
}
# The row next to a macro's lower or upper halo also reads 3 to 4 mV worse than the rows
# inside a span, so a buffer there moves two rows inwards.
proc row_piece {y x} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x <= [$box xMax]} {
      return $box
    }
  }
  return ""
}

set row_step [[lindex [$block getRows] 0] getSite]
set row_step [$row_step getHeight]
set end_clearance [ord::microns_to_dbu 0.5]
set buffer_reach [ord::microns_to_dbu $m7_strap_pitch]
set moved 0
set shared 0
set taken {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set centre [expr {$x + $width / 2}]
  set piece [row_piece $y $centre]
  if {$piece eq ""} {
    continue
  }
  set below [row_piece [expr {$y - $row_step}] $centre]
  set above [row_piece [expr {$y + $row_step}] $centre]
  if {$above eq "" || $below eq ""} {
    set inward [expr {$above eq "" ? -2 * $row_step : 2 * $row_step}]
    set inner [row_piece [expr {$y + $inward}] $centre]
    if {$inner ne ""} {
      set y [expr {$y + $inward}]
      set piece $inner
    }
  }
  # Candidates in this row, then two, four and six rows away, whose rails are not shared.
  set best ""
  set best_free ""
  foreach offset {0 -2 2 -4 4 -6 6} {
    set row_y [expr {$y + $offset * $row_step}]
    set row [row_piece $row_y $centre]
    if {$row eq "" || ($offset != 0 && ([row_piece [expr {$row_y - $row_step}] $centre] eq ""
        || [row_piece [expr {$row_y + $row_step}] $centre] eq ""))} {
      continue
    }
    set low [expr {[$row xMin] + $width / 2 + $end_clearance}]
    set high [expr {[$row xMax] - $width / 2 - $end_clearance}]
    set rails [list $row_y [expr {$row_y + $row_step}]]
    for {set index 0} {$index < [llength $columns]} {incr index} {
      set column [lindex $columns $index]
      if {$column < $low || $column > $high} {
        continue
      }
      set distance [expr {abs($column - $centre) + abs($row_y - $y)}]
      if {$offset == 0 && ($best eq "" || $distance < [lindex $best 3])} {
        set best [list $column $index $row_y $distance]
      }
      if {$distance > $buffer_reach} {
        continue
      }
      set free 1
      foreach rail $rails {
        foreach neighbour [list [expr {$index - 1}] $index [expr {$index + 1}]] {
          if {[dict exists $taken $rail,$neighbour]} {
            set free 0
          }
        }
      }
      if {$free && ($best_free eq "" || $distance < [lindex $best_free 3])} {
        set best_free [list $column $index $row_y $distance]
      }
    }
  }
  if {$best_free ne ""} {
    set best $best_free
  } elseif {$best ne ""} {
    incr shared
  }
  if {$best ne ""} {
    lassign $best column index row_y
    $inst setLocation [expr {$column - $width / 2}] $row_y
    dict set taken $row_y,$index 1
    dict set taken [expr {$row_y + $row_step}],$index 1
    incr moved
  }
}
detailed_placement
puts "clock buffers moved between a VDD and a VSS strap: $moved of [llength $columns] columns' reach,\
  $shared sharing a stretch of rail"
