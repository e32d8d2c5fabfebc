# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CHANNEL GRID
# M1 rails on every channel row, M6 straps across the channels and M7 straps on the units' own
# pitch and offset, so that a channel strap lines up with the unit strap of its net beside it.
# The abstract closes M1 to M6 over the units, and M7 but for the units' straps, so the channel
# grid stops at their edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set unit [$block findInst u_even]
set unit_x [expr {[lindex [$unit getLocation] 0] / double($dbu)}]
set unit_strap ""
foreach mpin [[[$unit getMaster] findMTerm VDD] getMPins] {
  foreach shape [$mpin getGeometry] {
    if {[[$shape getTechLayer] getName] eq "M7" && abs([$shape getDX] / double($dbu) - $m7_strap_width) < 0.001
        && ($unit_strap eq "" || [$shape xMin] < [$unit_strap xMin])} {
      set unit_strap $shape
    }
  }
}
if {$unit_strap eq ""} {
  flow_fail "the unit's abstract has no VDD strap $m7_strap_width um wide on M7"
}
set unit_strap_centre [expr {([$unit_strap xMin] + [$unit_strap xMax]) / 2.0 / $dbu}]
set m7_offset [expr {fmod($unit_x + $unit_strap_centre - $core_left, $m7_strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width \
  -spacing [expr {$m6_strap_shift - $m6_strap_width}] -pitch $m6_strap_pitch \
  -offset $m6_strap_offset -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width \
  -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -pitch $m7_strap_pitch \
  -offset $m7_offset -starts_with POWER

# ROW ENDS
# A row piece that ends at the core edge or at a unit's halo can lie 6 to 7 um from the nearest
# M7 strap of VSS, and the root buffers of the pair's trees stand at such ends. A narrow strap of
# each net is added just inside every row end that has none within reach, clear of the straps
# beside it, as in the unit.
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

proc strap_centres {net} {
  global core_width m7_strap_pitch m7_offset
  set first [expr {$net eq "VDD" ? $m7_offset : $m7_offset + $m7_strap_pitch / 2}]
  set centres {}
  for {set x $first} {$x < $core_width} {set x [expr {$x + $m7_strap_pitch}]} {
    lappend centres $x
  }
  return $centres
}

set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_ends [list left [expr {([$box xMin] - [$core xMin]) / double($dbu)}]]
  lappend row_ends [list right [expr {([$box xMax] - [$core xMin]) / double($dbu)}]]
}
set row_ends [lsort -unique $row_ends]

set added {VDD {} VSS {}}
foreach end $row_ends {
  lassign $end side x
  set inward [expr {$side eq "left" ? 1 : -1}]
  foreach net {VDD VSS} {
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set own [concat [strap_centres $net] [dict get $added $net]]
    set near [lsearch -all -inline -not [lmap centre $own {
      expr {($centre - $x) * $inward >= 0.3 && ($centre - $x) * $inward <= $row_end_reach ? $centre : ""}
    }] {}]
    if {[llength $near] > 0} {
      continue
    }
    set others [concat [strap_centres $other] [dict get $added $other]]
    set placed 0
    for {set step 1} {0.45 * $step <= $row_end_reach} {incr step} {
      set centre [expr {$x + $inward * 0.45 * $step}]
      set clear 1
      foreach centre_other $others {
        if {abs($centre_other - $centre) < 1.0} {
          set clear 0
        }
      }
      if {$clear} {
        dict lappend added $net $centre
        set placed 1
        break
      }
    }
    if {!$placed} {
      puts "row end at $x ($side): no room for a $net strap within $row_end_reach um"
    }
  }
}
dict for {net centres} $added {
  foreach centre [lsort -real -unique $centres] {
    add_pdn_stripe -grid core -layer M7 -width $row_end_strap_width -pitch $m7_strap_pitch \
      -offset $centre -nets $net -number_of_straps 1
  }
  puts "row end straps $net: [lsort -real -unique $centres]"
}

add_pdn_connect -grid core -layers {M1 M6} -max_rows 1 -max_columns $m6_stack_cuts -cut_pitch 0.078
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
pdngen

# SHADOWED RAILS
# A rail under an M6 strap of its own net takes no stack from the M7 straps, only the grid
# builder's single stack up into the M6 strap at the middle of its row piece. A middle or outer
# channel row runs the whole core, so a cell near its end drew through 100 um of M1 at 70 ohm/um
# (39% and 65% of the supply in the first sign-off trial). That stack is copied to every M7 strap
# of its net that crosses the piece, as in the unit.
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc repeat_shadowed_stacks {net} {
  set vias {}
  set shadowed {}
  set rails {}
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [regexp {^via1_2_} [$via getName]]} {
          lappend vias [list $wire {*}[$box getViaXY]]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M6" && [$box getWireShapeType] eq "STRIPE" && [$box getDX] > 10 * [$box getDY]} {
        dict set shadowed [lindex [box_centre $box] 1] 1
      } elseif {$layer eq "M1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "M7" && [$box getDY] > [$box getDX]} {
        lappend straps [list [lindex [box_centre $box] 0] [$box yMin] [$box yMax]]
      }
    }
  }

  set copies 0
  set stacks 0
  foreach via $vias {
    lassign $via wire x y
    if {![dict exists $shadowed $y]} {
      continue
    }
    set piece {}
    foreach rail $rails {
      lassign $rail x1 y1 x2 y2
      if {$y1 <= $y && $y <= $y2 && $x1 <= $x && $x <= $x2} {
        set piece $rail
      }
    }
    if {$piece eq ""} {
      continue
    }
    incr stacks

    # The stack's vias and fill patches, each relative to its centre. The strap's own via from
    # M6 to M7 stays where it is.
    set parts {}
    foreach box [$wire getWires] {
      lassign [box_centre $box] cx cy
      if {abs($cy - $y) > 30 || abs($cx - $x) > 200} {
        continue
      }
      if {[$box isVia]} {
        lassign [$box getViaXY] vx vy
        set part_via [$box getBlockVia]
        if {$part_via eq "NULL"} {
          set part_via [$box getTechVia]
        }
        if {[string match -nocase via6* [$part_via getName]] || [string match VIA67* [$part_via getName]]} {
          continue
        }
        lappend parts [list via $part_via [expr {$vx - $x}] [expr {$vy - $y}]]
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        lappend parts [list fill [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      }
    }

    # Channel straps stop at the units, so a strap counts only where it crosses the rail.
    set targets {}
    foreach strap $straps {
      lassign $strap target low high
      if {$low <= $y && $y <= $high && $target >= [lindex $piece 0] + 100 && $target <= [lindex $piece 2] - 100
          && abs($target - $x) >= 1000} {
        lappend targets $target
      }
    }
    foreach target [lsort -integer -unique $targets] {
      foreach part $parts {
        if {[lindex $part 0] eq "via"} {
          lassign $part kind part_via dx dy
          odb::dbSBox_create $wire $part_via [expr {$target + $dx}] [expr {$y + $dy}] STRIPE
        } else {
          lassign $part kind layer dx1 dy1 dx2 dy2
          odb::dbSBox_create $wire $layer [expr {$target + $dx1}] [expr {$y + $dy1}] \
            [expr {$target + $dx2}] [expr {$y + $dy2}] DRCFILL
        }
      }
      incr copies
    }
  }
  if {$stacks == 0} {
    flow_fail "no rail of [$net getName] lies under an M6 strap of its own net"
  }
  puts "[$net getName]: $stacks shadowed rail stacks, $copies copies"
}

foreach net_name {VDD VSS} {
  repeat_shadowed_stacks [$block findNet $net_name]
}

# M2 END CAPS
# The deck wants 30 nm between the corners of two V1 cuts unless their M2 runs 5 nm past them,
# and the generated M1 to M2 via of each stack ends its M2 2 nm past its outer cuts, so a signal
# via beside it breaks V1.S.3. M2 is drawn 8 nm past those cuts instead, as in the unit.
set m2 [[ord::get_db_tech] findLayer M2]
foreach net_name {VDD VSS} {
  set capped 0
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"
          && [regexp {^via1_2_\d+_18_1_([2-9]|\d\d+)_} [[$box getBlockVia] getName]]} {
        odb::dbSBox_create $wire $m2 [expr {[$box xMin] - 6}] [$box yMin] [expr {[$box xMax] + 6}] [$box yMax] STRIPE
        incr capped
      }
    }
  }
  puts "$net_name: $capped stacks given M2 end caps"
}

# UNIT STRAPS
# The grid builder stops each channel strap short of a unit. The abstract leaves a unit strap's
# M7 column open to the unit's edge where the unit has no M7 signal beyond the strap, so every
# regular unit strap is drawn over, and joined to the channel strap of its net in line with it at
# each end whose column is open.
proc unit_obstructions {inst layer} {
  lassign [$inst getLocation] x y
  set boxes {}
  foreach box [[$inst getMaster] getObstructions] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
      lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}

proc overlaps_any {rect boxes} {
  lassign $rect x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

set m7 [[ord::get_db_tech] findLayer M7]
set strap_width [expr {round($m7_strap_width * $dbu)}]
set reach [expr {round(0.5 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  set channel_straps {}
  foreach box [$wire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m7} {
      lappend channel_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach unit {u_even u_odd} {
    set inst [$block findInst $unit]
    lassign [$inst getLocation] unit_x unit_y
    set unit_top [expr {$unit_y + [[$inst getMaster] getHeight]}]
    set closed [unit_obstructions $inst M7]
    set copies 0
    set joins 0
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m7 || [$shape getDX] != $strap_width} {
          continue
        }
        set x0 [expr {[$shape xMin] + $unit_x}]
        set x1 [expr {[$shape xMax] + $unit_x}]
        set y0 [expr {[$shape yMin] + $unit_y}]
        set y1 [expr {[$shape yMax] + $unit_y}]
        odb::dbSBox_create $wire $m7 $x0 $y0 $x1 $y1 STRIPE
        incr copies
        foreach strap $channel_straps {
          lassign $strap sx0 sy0 sx1 sy1
          if {$sx0 != $x0 || $sx1 != $x1} {
            continue
          }
          if {$sy1 <= $unit_y && $unit_y - $sy1 <= $reach} {
            set join [list $x0 $sy1 $x1 $y0]
          } elseif {$sy0 >= $unit_top && $sy0 - $unit_top <= $reach} {
            set join [list $x0 $y1 $x1 $sy0]
          } else {
            continue
          }
          if {![overlaps_any $join $closed]} {
            odb::dbSBox_create $wire $m7 {*}$join STRIPE
            incr joins
          }
        }
      }
    }
    if {$joins == 0} {
      flow_fail "no $net_name strap of $unit joins the channel grid"
    }
    puts "$unit $net_name: $copies straps drawn over, $joins joined to channel straps"
  }
}
