proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# OUTLINE
set die_side [expr {$core_side + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_side}]
set core_top $core_right
initialize_floorplan -site $site -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO COLUMNS
# West to east: reload logic, bank 0, lane channel, bank 3, spine, bank 1, lane channel, bank 2,
# retire logic. Banks 0 and 1 are mirrored so that every summary macro has its pins on the channel.
# Macro rows sit on multiples of 48 nm so that the M4 pins fall on M4 tracks.
set site_width 0.054
set m4_pitch 0.048
set summary_width 16.72
set summary_height 42.0
set state_width 8.36
set queue_width 8.36
set queue_height 28.0

set column_x(0) [snap_up [expr {$core_left + $west_width}] $site_width]
set channel_x(west) [snap_up [expr {$column_x(0) + $summary_width}] $site_width]
set column_x(3) [expr {$channel_x(west) + $channel_width}]
set spine_x [snap_up [expr {$column_x(3) + $summary_width}] $site_width]
set column_x(1) [expr {$spine_x + $spine_width}]
set channel_x(east) [snap_up [expr {$column_x(1) + $summary_width}] $site_width]
set column_x(2) [expr {$channel_x(east) + $channel_width}]
set east_width [expr {$core_right - $column_x(2) - $summary_width}]
if {$east_width - [lindex $macro_halo 0] < $row_min_width} {
  flow_fail "east column is $east_width um wide, too narrow for tapped rows"
}
array set column_orient {0 MY 1 MY 2 R0 3 R0}

proc name_index {name pattern} {
  if {![regexp $pattern $name -> index]} {
    flow_fail "macro $name does not match $pattern"
  }
  return $index
}

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch $master {
    fakeram_256x64 {
      # Summary macros stack down from the north edge, u_sum0 on top, with a gap between them
      # so that a wire to the lowest pin of one clears the obstruction of the one below.
      set bank [name_index $name {u_bank(\d)}]
      set index [name_index $name {u_sum(\d)}]
      set x $column_x($bank)
      set y [snap_down [expr {$core_top - ($index + 1) * $summary_height - $index * $macro_stack_gap}] $m4_pitch]
      set orient $column_orient($bank)
    }
    fakeram7_256x32 {
      # State macros stand back to back at the foot of their lane channel. The lowest summary
      # macro beside them reaches 30 um below their top, so each turns its pins towards its own
      # bank's column and shares that gap with the column's lowest pins.
      set bank [name_index $name {u_bank(\d)}]
      set y $core_bottom
      if {$column_orient($bank) eq "MY"} {
        set channel [expr {$bank == 0 ? $channel_x(west) : $channel_x(east)}]
        set x [snap_down [expr {$channel + ($channel_width - $macro_side_gap) / 2 - $state_width}] $site_width]
        set orient R0
      } else {
        set channel [expr {$bank == 3 ? $channel_x(west) : $channel_x(east)}]
        set x [snap_up [expr {$channel + ($channel_width + $macro_side_gap) / 2}] $site_width]
        set orient MY
      }
    }
    fakeregfile_64x64 {
      # Queue copy 0 leans on bank 3 and copy 1 on bank 1, both against the north edge, pins
      # facing the spine. The two pairs are the densest supply load, so they are kept apart.
      set copy [name_index $name {u_copy(\d)_}]
      set y [snap_down [expr {$core_top - $queue_height}] $m4_pitch]
      if {[name_index $name {u_copy\d_(lo|hi)}] eq "hi"} {
        set y [snap_down [expr {$y - $queue_height - $macro_stack_gap}] $m4_pitch]
      }
      if {$copy == 0} {
        set x [expr {$spine_x + $macro_side_gap}]
        set orient MY
      } else {
        set x [expr {$column_x(1) - $queue_width - $macro_side_gap}]
        set orient R0
      }
    }
    default {
      continue
    }
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  incr placed
}
if {$placed != 24} {
  flow_fail "placed $placed macros, expected 24"
}

# LANE FENCES
# Both lanes of a channel and their banks' logic are fenced into the channel, across its width and
# 80 um up the middle of the columns, so that the summary and state words stay in the channel.
# The fences hold only during global placement and are removed after it, because repair, hold and
# clock buffers join no group and could not be legalized inside them.
if {$lane_fences} {
  array set lane_channel {0 west 3 west 1 east 2 east}
  set fence_height 80.0
  set column_middle [expr {$core_top - 2 * $summary_height}]
  set fence_bottom [expr {$column_middle - $fence_height / 2}]
  set fence_top [expr {$column_middle + $fence_height / 2}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach lane {0 1 2 3} {
    set left [expr {$channel_x($lane_channel($lane)) + [lindex $macro_halo 0]}]
    set right [expr {$channel_x($lane_channel($lane)) + $channel_width - [lindex $macro_halo 0]}]
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($fence_top * $dbu)}]
    set group [odb::dbGroup_create $region lane$lane]
    set pattern [format {^u_(xbar\.g_lane\[%d\]\.u_lane|bank%d)\.} $lane $lane]
    set members 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp $pattern $name] && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr members
      }
    }
    if {$members < 100} {
      flow_fail "lane $lane fence holds $members cells"
    }
    puts "lane $lane fence: $members cells"
  }
}

# PINS
# Pins are spread evenly between two points of an edge, in list order, each on a track of M4
# or M5 (both 48 nm from 12 nm).
proc place_pin_row {pins layer edge from to} {
  global die_side
  set count [llength $pins]
  set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach pin $pins {
    set along [expr {0.012 + round(($from + $index * $pitch - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_side $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_side] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bus {name high {low 0}} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Depth pins are grouped by the reduction tree: the bits of samples 2k and 2k+1 alternate, and
# pairs follow in tree order, so every compare stage sits behind its own pins. Stencil bits are
# unread and go to the ends, the stream control to the middle.
proc depth_pair {pair} {
  set pins {}
  for {set bit 0} {$bit < 24} {incr bit} {
    foreach sample [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      lappend pins "dep_data\[[expr {32 * $sample + $bit}]\]"
    }
  }
  return $pins
}

proc stencil {first last} {
  set pins {}
  for {set sample $first} {$sample <= $last} {incr sample} {
    lappend pins {*}[bus dep_data [expr {32 * $sample + 31}] [expr {32 * $sample + 24}]]
  }
  return $pins
}

set west_pins [stencil 0 7]
foreach pair {0 1 2 3} {
  lappend west_pins {*}[depth_pair $pair]
}
lappend west_pins dep_valid dep_ready dep_last dep_ann_valid dep_ann_ready \
  {*}[bus dep_ann_tile 12] {*}[bus dep_ann_epoch 3] {*}[bus dep_ann_func 2]
foreach pair {4 5 6 7} {
  lappend west_pins {*}[depth_pair $pair]
}
lappend west_pins {*}[stencil 8 15]
place_pin_row $west_pins $pin_layer_horizontal west \
  [expr {$die_side - $pin_corner_keepout}] $pin_corner_keepout

set north_pins [concat [bus prim_data 63] prim_valid prim_ready [bus prim_data 127 64]]
place_pin_row $north_pins $pin_layer_vertical north $spine_x [expr {$spine_x + $spine_width}]

set east_pins [concat [bus alloc_data 95] alloc_valid alloc_ready [bus alloc_data 191 96]]
place_pin_row $east_pins $pin_layer_horizontal east $pin_corner_keepout \
  [expr {$die_side - $pin_corner_keepout}]

# South: clk at the centre of the spine, the AHB slave and the hclk chain around it, and the
# clk chains spread west to east in the order of the stripes that the stitching gives them.
set south_pitch 0.24
set centre [expr {$spine_x + $spine_width / 2}]
set south_left [concat [bus ahb_haddr 11] [bus ahb_htrans 1] ahb_hwrite [bus ahb_hsize 2] \
  [bus ahb_hburst 2] [bus ahb_hprot 3] ahb_hsel ahb_hready [bus ahb_hwdata 15] \
  hclk hresetn {scan_in[15]} {scan_out[15]}]
set south_right [concat rst_n scan_en [bus ahb_hwdata 31 16] ahb_hreadyout ahb_hresp \
  [bus ahb_hrdata 31]]
set left_end [expr {$centre - [llength $south_left] * $south_pitch}]
set right_end [expr {$centre + [llength $south_right] * $south_pitch}]
place_pin_row $south_left $pin_layer_vertical south $left_end [expr {$centre - $south_pitch}]
place_pin_row clk $pin_layer_vertical south $centre $centre
place_pin_row $south_right $pin_layer_vertical south [expr {$centre + $south_pitch}] $right_end

set west_chains 8
set west_from $pin_corner_keepout
set west_to [expr {$left_end - 1.0}]
set east_from [expr {$right_end + 1.0}]
set east_to [expr {$die_side - $pin_corner_keepout}]
for {set chain 0} {$chain < 15} {incr chain} {
  if {$chain < $west_chains} {
    set share [expr {($west_to - $west_from) / $west_chains}]
    set middle [expr {$west_from + ($chain + 0.5) * $share}]
  } else {
    set share [expr {($east_to - $east_from) / (15 - $west_chains)}]
    set middle [expr {$east_from + ($chain - $west_chains + 0.5) * $share}]
  }
  place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $pin_layer_vertical south \
    [expr {$middle - 1.0}] [expr {$middle + 1.0}]
}

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    flow_fail "port [$bterm getName] has no place"
  }
}
