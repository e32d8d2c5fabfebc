# SWAP
# Every flop becomes its scan twin by name. The twin has QN only, like the flop, so D, CLK and QN
# keep their nets and SI and SE wait for the stitching.
proc scan_swap_flops {} {
  global scan_flop scan_twin
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $scan_flop $master]} {
      if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
        flow_fail "[$inst getName] ($master) has no scan twin"
      }
      continue
    }
    set twin [[ord::get_db] findMaster [regsub $scan_flop $master $scan_twin]]
    if {$twin eq "NULL"} {
      flow_fail "no scan twin of $master"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

# ORDER
# The flops of one clock are cut into stripes of equal count from west to east. A chain runs
# north up the west half of its stripe and back south down the east half, so it starts and ends
# near its pins on the south edge.
proc scan_stripes {insts stripes} {
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 1 $points]
  set count [llength $points]
  set chains {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    set members [lrange $points $first $last]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    lappend chains [lmap point [concat $up $down] {lindex $point 0}]
  }
  return $chains
}

# A synchronizer's first stage may go metastable, so it never drives a scan output; the last
# other flop of the chain takes its place.
proc scan_fix_tail {chain} {
  global sync_first_stage
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp $sync_first_stage [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    flow_fail "a chain holds only synchronizer first stages"
  }
  set tail [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  return [linsert $chain end $tail]
}

# A flop whose output already reaches the chain's end instance through repeaters cannot end the
# chain there, since the unit's timing model would see two of its pins switch as one.
proc scan_feeds_end_instance {flop} {
  global scan_chain_end
  if {![info exists scan_chain_end]} {
    return 0
  }
  set instance [lindex $scan_chain_end 0]
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$inst getName] eq $instance && ![scan_is_chain_end $iterm]} {
        return 1
      }
      if {[scan_is_repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# With scan_tail_near_port set, each chain of a clock ends on the flop of that clock nearest the
# chain's end, taken out before the flops are dealt to the chains, because a scan_out port also
# carries the last flop's output in functional mode, within the port's budget. A level whose
# chains end far from most of their flops sets it. Returns the tails of chains FIRST onwards and
# the flops left.
proc scan_pick_tails {flops count first} {
  global scan_tail_near_port sync_first_stage
  if {![info exists scan_tail_near_port] || !$scan_tail_near_port} {
    return [list [lrepeat $count {}] $flops]
  }
  set tails {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lassign [scan_end_point $index] end_x end_y
    set best ""
    set nearest -1
    set position 0
    foreach flop $flops {
      if {![regexp $sync_first_stage [$flop getName]] && ![scan_feeds_end_instance $flop]} {
        lassign [scan_centre $flop] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $position
        }
      }
      incr position
    }
    if {$nearest < 0} {
      flow_fail "no flop can end chain $index"
    }
    lappend tails [lindex $flops $nearest]
    set flops [lreplace $flops $nearest $nearest]
  }
  return [list $tails $flops]
}

# STITCH
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Drivers left without loads once a port leaves their net are removed, down to the ties.
proc scan_sweep {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_sweep $input
  }
}

# Where chain INDEX starts: its scan_in port, or with scan_chain_head {INSTANCE PIN} that
# instance's pin of the chain's bit, such as a hardened unit's scan_out that the chain passes first.
proc scan_chain_start {index} {
  global scan_chain_head
  set block [ord::get_db_block]
  if {![info exists scan_chain_head]} {
    return [$block findBTerm "scan_in\[$index\]"]
  }
  lassign $scan_chain_head instance pin
  set iterm [[$block findInst $instance] findITerm "$pin\[$index\]"]
  if {$iterm eq "NULL"} {
    flow_fail "no pin $instance/$pin\[$index\] to start chain $index"
  }
  return $iterm
}

# Where chain INDEX ends: its scan_out port, or with scan_chain_end {INSTANCE PIN} that instance's
# pin of the chain's bit, such as a hardened unit's scan_in that the chain passes last.
proc scan_chain_end {index} {
  global scan_chain_end
  set block [ord::get_db_block]
  if {![info exists scan_chain_end]} {
    return [$block findBTerm "scan_out\[$index\]"]
  }
  lassign $scan_chain_end instance pin
  set iterm [[$block findInst $instance] findITerm "$pin\[$index\]"]
  if {$iterm eq "NULL"} {
    flow_fail "no pin $instance/$pin\[$index\] to end chain $index"
  }
  return $iterm
}

proc scan_is_chain_end {iterm} {
  global scan_chain_end
  if {![info exists scan_chain_end]} {
    return 0
  }
  lassign $scan_chain_end instance pin
  expr {[[$iterm getInst] getName] eq $instance && [string match "$pin\\\[*" [[$iterm getMTerm] getName]]}
}

proc scan_end_point {index} {
  set end [scan_chain_end $index]
  if {[string match *dbBTerm $end]} {
    set box [[lindex [$end getBPins] 0] getBBox]
  } else {
    set box [$end getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_stitch {} {
  global scan_clock_chains scan_chains out_dir
  set block [ord::get_db_block]

  set chains {}
  set clocks {}
  set seen {}
  foreach {clock count} $scan_clock_chains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
      set inst [$block findInst [get_full_name $cell]]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^ICG} [$master getName]]} {
        continue
      }
      if {![regexp {^SDFH} [$master getName]]} {
        flow_fail "register [$inst getName] on $clock is not a scan flop"
      }
      if {[dict exists $seen [$inst getName]]} {
        flow_fail "register [$inst getName] is on two clocks"
      }
      dict set seen [$inst getName] $clock
      lappend flops $inst
    }
    lassign [scan_pick_tails $flops $count [llength $chains]] tails flops
    foreach chain [scan_stripes $flops $count] tail $tails {
      lappend chains [scan_fix_tail [concat $chain $tail]]
      lappend clocks $clock
    }
  }
  if {[llength $chains] != $scan_chains} {
    flow_fail "[llength $chains] chains made, $scan_chains planned"
  }
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      flow_fail "scan flop [$inst getName] is on no planned clock"
    }
  }

  set report [open $out_dir/reports/scan_chains.tsv w]
  puts $report "chain\tclock\tlength\tfirst\tlast"
  set index 0
  foreach chain $chains clock $clocks {
    set net [[scan_chain_start $index] getNet]
    foreach flop $chain {
      [$flop findITerm SI] connect $net
      set net [scan_output_net $flop]
    }
    set end [scan_chain_end $index]
    set old [$end getNet]
    $end disconnect
    $end connect $net
    scan_sweep $old
    puts $report "$index\t$clock\t[llength $chain]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
    incr index
  }
  close $report
  puts "scan: [llength $chains] chains, [dict size $seen] flops"
  return $chains
}

# SCAN ENABLE TREE
# Enable loads are taken in chain order, so neighbours share a leaf buffer; leaves share a
# branch buffer the same way, and the port drives the branches. The repairs may resize and
# rebuffer it later, since the flow times scan_en.
proc scan_enable_tree {chains buffer fanout} {
  global scan_enable
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set root [[$block findBTerm $scan_enable] getNet]
  set loads {}
  foreach chain $chains {
    foreach flop $chain {
      lappend loads [$flop findITerm SE]
    }
  }
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $fanout} {
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      set group [lrange $loads $first [expr {$first + $fanout - 1}]]
      set name "scan_enable_l${level}_[llength $drivers]"
      set net [odb::dbNet_create $block ${name}_net]
      set cell [odb::dbInst_create $block $master $name]
      set x 0
      set y 0
      foreach load $group {
        $load connect $net
        set box [[$load getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      [$cell findITerm Y] connect $net
      [$cell findITerm VDD] connect [$block findNet VDD]
      [$cell findITerm VSS] connect [$block findNet VSS]
      $cell setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $cell setPlacementStatus PLACED
      lappend drivers [$cell findITerm A]
      incr buffers
    }
    set loads $drivers
    incr level
  }
  foreach load $loads {
    $load connect $root
  }
  puts "scan: enable tree of $level levels, $buffers buffers"
}

# RESTITCH BY CLOCK BRANCH
# After the tree, the flops of each clock are stitched again leaf net by leaf net, so that
# neighbours on a chain share a clock buffer and a shift path sees almost no skew. The leaves are
# dealt out to the clock's chains from west to east in equal counts, and a chain takes its leaves
# north up its west half and south down its east half, as in the first stitching.
proc scan_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The flop or scan output that a net reaches through repeaters.
proc scan_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDFH} [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {[scan_is_chain_end $iterm]} {
        lappend found $iterm
      } elseif {[scan_is_repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    flow_fail "scan path from [$net getName] reaches [llength $found] scan inputs or outputs"
  }
  return [lindex $found 0]
}

# The ends of a chain keep the buffers that serve the scan ports alone: the head is the net past
# the input port's buffers, the tail the input of the output port's buffers. Inverters there
# come off with the old links, so that every chain inverts once a flop, as first stitched.
proc scan_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc scan_head_net {port} {
  set net [$port getNet]
  while {1} {
    set loads [$net getITerms]
    set loads [lmap iterm $loads {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![scan_is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

proc scan_tail_pin {port} {
  set pin $port
  set net [$port getNet]
  while {1} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || ![scan_is_buffer $driver] || $loads != 1} {
      return $pin
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
}

# Repeaters left without loads are removed, back to the first cell that still drives a load.
proc scan_drop_dead_repeaters {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq "" || ![scan_is_repeater $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc scan_pin_name {pin} {
  if {[string match *dbBTerm $pin]} {
    return [$pin getName]
  }
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_leaf {flop} {
  [[$flop findITerm CLK] getNet] getName
}

# Leaf changes and wire along a chain, in microns from flop to flop.
proc scan_chain_figures {flops} {
  set changes 0
  set length 0
  set last ""
  foreach flop $flops {
    lassign [scan_centre $flop] x y
    if {$last ne ""} {
      lassign $last last_flop last_x last_y
      if {[scan_leaf $flop] ne [scan_leaf $last_flop]} {
        incr changes
      }
      incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last [list $flop $x $y]
  }
  list $changes [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Leaves of one clock dealt out to its chains. A leaf that crosses a chain's count is split by
# its flops from west to east.
proc scan_deal_leaves {flops count} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [scan_leaf $flop] $flop
  }
  set entries {}
  dict for {leaf members} $leaves {
    set x 0
    foreach flop $members {
      incr x [lindex [scan_centre $flop] 0]
    }
    lappend entries [list [expr {$x / double([llength $members])}] [lsort -command scan_west_first $members]]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $entries] {
    lappend ordered [lindex $entry 1]
  }

  set total [llength $flops]
  set chains {}
  set chain {}
  set index 0
  foreach members $ordered {
    foreach flop $members {
      lappend chain $flop
      if {[llength $chain] == ($index + 1) * $total / $count - $index * $total / $count} {
        lappend chains $chain
        set chain {}
        incr index
      }
    }
  }
  return $chains
}

proc scan_west_first {a b} {
  expr {[lindex [scan_centre $a] 0] - [lindex [scan_centre $b] 0]}
}

# A chain's leaves go north in its west half and south in its east half, each leaf's flops in
# the same direction.
proc scan_serpentine {chain} {
  set leaves {}
  foreach flop $chain {
    dict lappend leaves [scan_leaf $flop] $flop
  }
  set entries {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach flop $members {
      lassign [scan_centre $flop] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    lappend entries [list $members [expr {$x / double([llength $members])}] [expr {$y / double([llength $members])}]]
  }
  set entries [lsort -real -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set up [lsort -real -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $entries $half end]]
  set order {}
  foreach entry $up {
    lappend order {*}[lsort -command scan_south_first [lindex $entry 0]]
  }
  foreach entry $down {
    lappend order {*}[lsort -decreasing -command scan_south_first [lindex $entry 0]]
  }
  return $order
}

proc scan_south_first {a b} {
  expr {[lindex [scan_centre $a] 1] - [lindex [scan_centre $b] 1]}
}

proc scan_restitch {} {
  global scan_chains scan_clock_chains out_dir
  set block [ord::get_db_block]

  # Chains as stitched, with the nets and pins at their ends
  set heads {}
  set tails {}
  set old {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    set head [scan_head_net [scan_chain_start $index]]
    set flops {}
    set next [scan_next $head]
    while {[string match *dbInst $next]} {
      lappend flops $next
      set next [scan_next [scan_output_net $next]]
    }
    if {[scan_pin_name $next] ne [scan_pin_name [scan_chain_end $index]]} {
      flow_fail "chain $index ends at [scan_pin_name $next]"
    }
    lappend heads [$head getName]
    lappend tails [scan_tail_pin $next]
    lappend old $flops
  }

  # New chains, clock by clock, in the same order of chains
  set new {}
  set first 0
  foreach {clock count} $scan_clock_chains {
    set flops [concat {*}[lrange $old $first [expr {$first + $count - 1}]]]
    lassign [scan_pick_tails $flops $count [llength $new]] last_flops flops
    foreach chain [scan_deal_leaves $flops $count] last $last_flops {
      lappend new [scan_fix_tail [concat [scan_serpentine $chain] $last]]
    }
    incr first $count
  }
  if {[llength $new] != $scan_chains} {
    flow_fail "[llength $new] chains restitched, $scan_chains planned"
  }

  # Old links off, new links on
  set dead {}
  foreach flops $old tail $tails {
    foreach flop $flops {
      set si [$flop findITerm SI]
      lappend dead [[$si getNet] getName]
      $si disconnect
    }
    lappend dead [[$tail getNet] getName]
    $tail disconnect
  }
  foreach flops $new head $heads tail $tails {
    set net [$block findNet $head]
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set net [scan_output_net $flop]
    }
    $tail connect $net
  }
  foreach name [lsort -unique $dead] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      scan_drop_dead_repeaters $net
    }
  }

  # Reports
  set report [open $out_dir/reports/scan_chains.tsv w]
  puts $report "chain\tclock\tlength\tfirst\tlast"
  set index 0
  foreach {clock count} $scan_clock_chains {
    foreach chain [lrange $new $index [expr {$index + $count - 1}]] {
      puts $report "$index\t$clock\t[llength $chain]\t[[lindex $chain 0] getName]\t[[lindex $chain end] getName]"
      incr index
    }
  }
  close $report
  set report [open $out_dir/reports/scan_chains_clock.tsv w]
  puts $report "chain\tlength\tleaf_changes_before\tleaf_changes_after\twire_before_um\twire_after_um\tfirst\tlast"
  set totals {0 0 0 0}
  set index 0
  foreach flops $old chain $new {
    set figures [concat [scan_chain_figures $flops] [scan_chain_figures $chain]]
    lassign $figures changes_before wire_before changes_after wire_after
    set totals [lmap total $totals figure [list $changes_before $changes_after $wire_before $wire_after] {
      expr {$total + $figure}
    }]
    puts $report [join [list $index [llength $chain] $changes_before $changes_after [format %.0f $wire_before] \
      [format %.0f $wire_after] [[lindex $chain 0] getName] [[lindex $chain end] getName]] \t]
    incr index
  }
  close $report
  lassign $totals changes_before changes_after wire_before wire_after
  puts "scan: restitched by clock leaf, leaf changes $changes_before before and $changes_after after,\
    [format %.0f $wire_before] um of chain wire before and [format %.0f $wire_after] um after"
}
