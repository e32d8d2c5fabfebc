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

proc spare_insert {} {
  global spare_kinds spare_tie spare_flop scan_clock_chains out_dir
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Registers by clock, for the clock that each cluster's flops take
  set registers {}
  foreach {clock count} $scan_clock_chains {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
      set inst [$block findInst [get_full_name $cell]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      lappend registers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock
    }
  }

  set report [open $out_dir/reports/spares.tsv w]
  puts $report "cluster\tx_um\ty_um\trow\tcontrol\tclock\tcells"
  set index 0
  set total 0
  foreach site [spare_sites] {
    lassign $site x y half control
    set cluster [format c%02d $index]
    set clock [spare_nearest_clock $x $y $registers]
    set clock_net [[$block findBTerm $clock] getNet]

    # Tie cell and its net, which every spare input in the cluster shares
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie]
    set zero [odb::dbNet_create $block spare_${cluster}_zero]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $zero
      }
    }
    set cells [list $tie]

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

    # The flops stay free, since the tree builder connects their clock pins; every other spare
    # and the tie net are kept from the repairs.
    foreach inst $cells {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      if {[[$inst getMaster] getName] ne $spare_flop} {
        $inst setDoNotTouch 1
      }
    }
    $zero setDoNotTouch 1

    puts $report [join [list $cluster [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]] \
      [expr {$half ? "half" : "grid"}] $control $clock [llength $cells]] "\t"]
    incr total [llength $cells]
    incr index
  }
  close $report
  puts "spares: $index clusters, $total cells"
}
