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
    foreach chain [scan_stripes $flops $count] {
      lappend chains [scan_fix_tail $chain]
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
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $chain {
      [$flop findITerm SI] connect $net
      set net [scan_output_net $flop]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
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
