# OUTLINE
# Channels ring the two units, which stand one unit pitch apart from south to north. Each width
# is derived in the floorplan notes (Dual-unit cluster).
set die_width [expr {$west_width + $unit_side + $east_width}]
set die_height [expr {$south_width + $unit_pitch + $unit_side + $north_width}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# UNITS
# Both stand R0, which the abstract alone allows, with u_even to the south, next to the AHB,
# clock and scan pins that it takes first. Their origins lie on the M4 and M5 tracks, so that
# every unit pin is on a track of the pair.
set block [ord::get_db_block]
set units {u_even u_odd}
foreach name $units index {0 1} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $macro_masters 0]} {
    flow_fail "no unit $name of [lindex $macro_masters 0]"
  }
  set x $west_width
  set y [expr {$south_width + $index * $unit_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr placed
  }
}
if {$placed != 2} {
  flow_fail "the netlist holds $placed macros, expected the two units"
}

# PINS
# Depth and allocation pins stand midway between the two units' pins of the same name, so that the
# stage behind them reaches both units alike, and south pins under u_even's. The primitive pins go
# over the east channel in the order of the units' own: the broadcast stage and the AND of both
# readies then sit at the top of that channel, and the way to u_even's primitive pins, in the
# middle channel, is the channel's height and half a unit, not twice half a unit more.
set dbu [$block getDbUnitsPerMicron]
set unit_master [[$block findInst u_even] getMaster]

proc unit_pin_centre {master name} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    flow_fail "the unit has no pin $name"
  }
  set box [$mterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set primitive_pins {}
foreach bterm [$block getBTerms] {
  if {[string match prim_* [$bterm getName]]} {
    lappend primitive_pins [list [lindex [unit_pin_centre $unit_master [$bterm getName]] 0] [$bterm getName]]
  }
}
set primitive_pins [lsort -real -index 0 $primitive_pins]
set primitive_span [expr {[lindex $primitive_pins end 0] - [lindex $primitive_pins 0 0]}]
set primitive_shift [expr {$west_width + $unit_side + ($east_width - $primitive_span) / 2 - [lindex $primitive_pins 0 0]}]

set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [unit_pin_centre $unit_master $name] unit_x unit_y
  if {[string match dep_* $name]} {
    set location [list 0 [expr {$south_width + $unit_y + $unit_pitch / 2}]]
    set layer $pin_layer_horizontal
  } elseif {[string match alloc_* $name]} {
    set location [list $die_width [expr {$south_width + $unit_y + $unit_pitch / 2}]]
    set layer $pin_layer_horizontal
  } elseif {[string match prim_* $name]} {
    set location [list [expr {$unit_x + $primitive_shift}] $die_height]
    set layer $pin_layer_vertical
  } else {
    set location [list [expr {$west_width + $unit_x}] 0]
    set layer $pin_layer_vertical
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  incr placed_pins
}
puts "pins placed: $placed_pins, primitive pins from x = [format %.2f [expr {[lindex $primitive_pins 0 0] + $primitive_shift}]] um"

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    flow_fail "port [$bterm getName] has no place"
  }
}

# BROADCAST FENCE
# The broadcast stage's head drives both units' primitive pins, which face the north channel
# (u_odd) and the middle channel (u_even), 240 um apart. Left to itself the placer puts it by the
# primitive ports at the north edge, and the record then reached u_even 34 ps late at SS. During
# global placement the stage, its capture registers aside, is fenced into the east channel half
# way between the two rows of pins, so that each unit's inputs travel about 200 um.
set fence_middle [expr {$south_width + $unit_side + $unit_pitch / 2}]
set region [odb::dbRegion_create $block broadcast]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round(($west_width + $unit_side + [lindex $macro_halo 0]) * $dbu)}] \
  [expr {round(($fence_middle - $broadcast_fence_height / 2) * $dbu)}] \
  [expr {round(($die_width - $core_margin) * $dbu)}] \
  [expr {round(($fence_middle + $broadcast_fence_height / 2) * $dbu)}]
set group [odb::dbGroup_create $region broadcast]
set members 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_broadcast.* $name] && ![string match u_broadcast.capture_* $name]} {
    $group addInst $inst
    incr members
  }
}
if {$members < 100} {
  flow_fail "broadcast fence holds $members cells"
}
puts "broadcast fence: $members cells"
