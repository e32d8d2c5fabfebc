# SPARE CELLS
# Clusters stand at the middle of every span of rows that a grid row crosses, so that each
# channel between the macro columns gets a column of them. Rows at half pitch add a cluster only
# where control logic lies near, because metal-only fixes land there most.

proc spare_free_spans {y} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

proc spare_control_count {x y} {
  global spare_control_pattern spare_control_radius
  set radius [ord::microns_to_dbu $spare_control_radius]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $spare_control_pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $x) <= $radius && abs(([$box yMin] + [$box yMax]) / 2 - $y) <= $radius} {
      incr count
    }
  }
  return $count
}

proc spare_sites {} {
  global spare_pitch spare_span_min spare_control_min
  set core [[ord::get_db_block] getCoreArea]
  set pitch [ord::microns_to_dbu $spare_pitch]
  set span_min [ord::microns_to_dbu $spare_span_min]
  set sites {}
  for {set y [expr {[$core yMin] + $pitch / 4}]} {$y < [$core yMax]} {incr y [expr {$pitch / 2}]} {
    set half [expr {(($y - [$core yMin] - $pitch / 4) / ($pitch / 2)) % 2 == 1}]
    foreach span [spare_free_spans $y] {
      lassign $span x0 x1
      if {$x1 - $x0 < $span_min} {
        continue
      }
      set x [expr {($x0 + $x1) / 2}]
      set control [spare_control_count $x $y]
      if {$half && $control < $spare_control_min} {
        continue
      }
      lappend sites [list $x $y $half $control]
    }
  }
  return $sites
}

proc spare_nearest_clock {x y registers} {
  set best ""
  set distance inf
  foreach {rx ry clock} $registers {
    set d [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $clock
    }
  }
  return $best
}

# Each group of clusters gets a clock gate of its own beside its anchor cluster, the one nearest
# the group's centre. The gate's enable sits on the anchor's tie, so that a metal-only change
# turns the group's flops on by moving that one pin to the anchor's TIEHI. Its test enable is
# scan_en, which the layout leaves free, so that the tree builder builds and balances the
# group's branch as it does the functional ones.
proc spare_groups {sites clocks core_clock} {
  global spare_gate_split
  set core [[ord::get_db_block] getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set groups [dict create]
  foreach site $sites clock $clocks {
    lassign $site x y
    set key $clock
    if {$clock eq $core_clock && $spare_gate_split} {
      append key _[expr {$x < $middle_x ? "west" : "east"}]_[expr {$y < $middle_y ? "south" : "north"}]
    }
    dict lappend groups $key [list $x $y]
  }
  return $groups
}

proc spare_nearest_scan_enable {x y} {
  set best ""
  set distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm SE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$d < $distance} {
      set distance $d
      set best [$pin getNet]
    }
  }
  return $best
}

proc spare_insert {} {
  global spare_kinds spare_tie spare_flop spare_gate scan_clock_chains out_dir
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Registers by clock, for the clock that each cluster's flops take
  set registers {}
  set clock_names {}
  foreach {clock count} $scan_clock_chains {
    lappend clock_names $clock
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
      set inst [$block findInst [get_full_name $cell]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      lappend registers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock
    }
  }

  # Clusters, their clocks and their groups
  set sites [spare_sites]
  set clocks {}
  foreach site $sites {
    lassign $site x y
    lappend clocks [spare_nearest_clock $x $y $registers]
  }
  set groups [spare_groups $sites $clocks [lindex $clock_names 0]]
  set anchor_of [dict create]
  dict for {key points} $groups {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set centre_x [expr {$sum_x / [llength $points]}]
    set centre_y [expr {$sum_y / [llength $points]}]
    set best inf
    foreach point $points {
      set d [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
      if {$d < $best} {
        set best $d
        dict set anchor_of $key $point
      }
    }
  }
  set group_of_point [dict create]
  dict for {key points} $groups {
    foreach point $points {
      dict set group_of_point $point $key
    }
  }

  # Group gates and their clock nets, made as their anchor cluster comes up
  set index 0
  set group_net [dict create]
  set group_gate [dict create]
  foreach site $sites clock $clocks {
    lassign $site x y
    set key [dict get $group_of_point [list $x $y]]
    if {[dict get $anchor_of $key] eq [list $x $y]} {
      set cluster [format c%02d $index]
      set gate [odb::dbInst_create $block [$db findMaster $spare_gate] spare_${cluster}_gate]
      set net [odb::dbNet_create $block spare_${cluster}_clock]
      [$gate findITerm CLK] connect [[$block findBTerm $clock] getNet]
      [$gate findITerm SE] connect [spare_nearest_scan_enable $x $y]
      [$gate findITerm GCLK] connect $net
      dict set group_net $key $net
      dict set group_gate $key [list $cluster $gate]
    }
    incr index
  }

  set report [open $out_dir/reports/spares.tsv w]
  puts $report "cluster\tx_um\ty_um\trow\tcontrol\tclock\tgate\tcells"
  set index 0
  set total 0
  foreach site $sites clock $clocks {
    lassign $site x y half control
    set cluster [format c%02d $index]
    set key [dict get $group_of_point [list $x $y]]
    set clock_net [dict get $group_net $key]
    lassign [dict get $group_gate $key] gate_cluster gate

    # Tie cell and its net, which every spare input in the cluster shares
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie]
    set zero [odb::dbNet_create $block spare_${cluster}_zero]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $zero
      }
    }
    set cells [list $tie]
    if {$gate_cluster eq $cluster} {
      [$gate findITerm ENA] connect $zero
      lappend cells $gate
    }

    foreach {master count} $spare_kinds {
      regexp {^([A-Za-z0-9]+)_} $master -> kind
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${kind}_$copy]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $zero
          }
        }
        lappend cells $inst
      }
    }

    # The flops and the gate stay free, since the tree builder connects their clock pins; every
    # other spare and the tie net are kept from the repairs.
    foreach inst $cells {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      if {[[$inst getMaster] getName] ni [list $spare_flop $spare_gate]} {
        $inst setDoNotTouch 1
      }
    }
    $zero setDoNotTouch 1

    puts $report [join [list $cluster [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]] \
      [expr {$half ? "half" : "grid"}] $control $clock $gate_cluster [llength $cells]] "\t"]
    incr total [llength $cells]
    incr index
  }
  close $report
  puts "spares: $index clusters in [dict size $groups] gated groups, $total cells"
}
