# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails on every row, then VDD and VSS straps alternating every half pitch on M6 and M7.
# Nothing is drawn on M2 to M5, which stay for signals.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width \
  -spacing [expr {$m6_strap_shift - $m6_strap_width}] -pitch $m6_strap_pitch \
  -offset $m6_strap_offset -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width \
  -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -pitch $m7_strap_pitch \
  -offset $m7_strap_offset -starts_with POWER

# ROW ENDS
# Where a row piece ends at a macro halo or the core edge, the nearest M7 strap of a net can lie
# up to 8 um away, which is 560 ohm of M1, and clock and hold buffers crowd those ends. A narrow
# strap of that net is added just inside every row end that has none within reach, clear of the
# straps beside it.
proc strap_centres {net} {
  global core_side m7_strap_pitch m7_strap_offset
  set first [expr {$net eq "VDD" ? $m7_strap_offset : $m7_strap_offset + $m7_strap_pitch / 2}]
  set centres {}
  for {set x $first} {$x < $core_side} {set x [expr {$x + $m7_strap_pitch}]} {
    lappend centres $x
  }
  return $centres
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_box [[ord::get_db_block] getCoreArea]
set row_ends {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  lappend row_ends [list left [expr {([$box xMin] - [$core_box xMin]) / double($dbu)}]]
  lappend row_ends [list right [expr {([$box xMax] - [$core_box xMin]) / double($dbu)}]]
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
    # The search runs out to the reach, since a strap of the other net can stand within 1 um of
    # the first four steps. The east channel's west row ends were left so, 5.3 um from their
    # nearest VDD strap, and held the worst drop of the die.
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

# Each M7 strap takes a via stack down to every rail it crosses. A rail that runs under an M6
# strap of its own net is shadowed by that strap, so it takes a single stack up into the strap
# instead. V6 cuts are drawn 78 nm apart, since the default array breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M1 M6} -max_rows 1 -max_columns $m6_stack_cuts -cut_pitch 0.078
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# MACRO GRID
# A stack from M7 to the macros' M4 rails would pass M6, and the grid builder then clears the M6
# straps over the macro, which cuts the mesh at every bank column. Short M5 straps over each macro
# take the M4 rails up to the M6 straps instead, so M6 runs the full width.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width $m5_macro_strap_width \
  -spacing [expr {$m5_macro_strap_pitch / 2 - $m5_macro_strap_width}] -pitch $m5_macro_strap_pitch \
  -offset $m5_macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen


# SHADOWED RAILS
# A rail under an M6 strap of its own net gets a single stack up into the strap for each row
# piece, so a cell at the far end of a long piece sees over 10 um of M1 at 70 ohm/um. Each such
# stack is copied under every M7 strap of its net over the piece, and 2 um to either side of
# each full-width strap, halfway to the straps of the other net, unless a narrow row-end strap of
# either net stands within 1 um. Stacks only under the straps left 4 um of rail on either side, and a row
# of busy flops beside the queue macros drew 3.3% on VSS there.
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc repeat_shadowed_stacks {net other} {
  set others {}
  foreach wire [$other getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]} {
        lappend others [lindex [box_centre $box] 0]
      }
    }
  }
  set vias {}
  set shadowed {}
  set rails {}
  set straps {}
  set wide {}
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
        lappend straps [lindex [box_centre $box] 0]
        if {[$box getDX] > $::row_end_strap_width * $::dbu} {
          lappend wide [lindex [box_centre $box] 0]
        }
      }
    }
  }
  set straps [lsort -integer -unique $straps]
  set stacks {}
  foreach via $vias {
    if {[dict exists $shadowed [lindex $via 2]]} {
      lappend stacks $via
    }
  }

  set copies 0
  foreach stack $stacks {
    lassign $stack wire x y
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

    # The stack's vias and fill patches, each relative to its centre.
    set parts {}
    foreach box [$wire getWires] {
      lassign [box_centre $box] cx cy
      if {abs($cy - $y) > 30 || abs($cx - $x) > 200} {
        continue
      }
      if {[$box isVia]} {
        # A stack that stands under a strap also holds the strap's own via to M6; that one stays.
        lassign [$box getViaXY] vx vy
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[string match -nocase via6* [$via getName]] || [string match VIA67* [$via getName]]} {
          continue
        }
        lappend parts [list via $via [expr {$vx - $x}] [expr {$vy - $y}]]
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        lappend parts [list fill [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      }
    }
    set targets $straps
    foreach strap [lsort -integer -unique $wide] {
      foreach step $::shadowed_stack_steps {
        set target [expr {$strap + round($step * $::dbu)}]
        set clear 1
        foreach centre [concat $others $straps] {
          if {abs($centre - $target) < $::dbu} {
            set clear 0
          }
        }
        if {$clear} {
          lappend targets $target
        }
      }
    }
    foreach target $targets {
      if {$target < [lindex $piece 0] + 100 || $target > [lindex $piece 2] - 100 || abs($target - $x) < 1000} {
        continue
      }
      foreach part $parts {
        if {[lindex $part 0] eq "via"} {
          lassign $part kind via dx dy
          odb::dbSBox_create $wire $via [expr {$target + $dx}] [expr {$y + $dy}] STRIPE
        } else {
          lassign $part kind layer dx1 dy1 dx2 dy2
          odb::dbSBox_create $wire $layer [expr {$target + $dx1}] [expr {$y + $dy1}] \
            [expr {$target + $dx2}] [expr {$y + $dy2}] DRCFILL
        }
      }
      incr copies
    }
  }
  puts "[$net getName]: [llength $stacks] shadowed rail stacks, $copies copies"
}

foreach net {VDD VSS} other {VSS VDD} {
  repeat_shadowed_stacks [[ord::get_db_block] findNet $net] [[ord::get_db_block] findNet $other]
}

# M2 END CAPS
# The deck wants 30 nm between the corners of two V1 cuts unless their M2 runs 5 nm past them. The
# generated rule ends M2 2 nm past the outer cuts of each M1 to M7 stack, so a signal via beside
# it breaks V1.S.3. M2 is drawn 8 nm past those cuts instead.
proc cap_stack_ends {net} {
  set m2 [[ord::get_db_tech] findLayer M2]
  set capped 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"
          || ![regexp {^via1_2_\d+_18_1_([2-9]|\d\d+)_} [[$box getBlockVia] getName]]} {
        continue
      }
      odb::dbSBox_create $wire $m2 [expr {[$box xMin] - 6}] [$box yMin] [expr {[$box xMax] + 6}] [$box yMax] STRIPE
      incr capped
    }
  }
  puts "[$net getName]: $capped stacks given M2 end caps"
}

foreach net {VDD VSS} {
  cap_stack_ends [[ord::get_db_block] findNet $net]
}
