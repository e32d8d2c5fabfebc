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
add_pdn_connect -grid core -layers {M1 M6} -max_rows 1 -max_columns $m6_stack_cuts -cut_pitch 0.078
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
pdngen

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
