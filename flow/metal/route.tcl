set platform_dir $::env(PNR_PLATFORM_DIR)
source $::env(PNR_BLOCK_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

# LIBRARIES AND EDITED LAYOUT
# A scratch session read from the DEF, since the router crashed in one read from the database.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

# CHANGED NETS
set changed {}
set list [open $::env(METAL_NETS)]
foreach name [split [string trim [read $list]] \n] {
  set net [$block findNet [string trim $name]]
  if {$net eq "NULL"} {
    puts "metal route: changed net $name is not in the edited layout"
    exit 1
  }
  dict set changed [$net getName] $net
}
close $list

# HELD NETS
# Every other signal net becomes special, its wiring copied shape by shape into special wires,
# because the router moves the wires of any net that it may route. The path walker leaves out
# the patches (RECT), so they are read from the wire's codes: 14 is a patch with its four offsets,
# and it must follow a path's layer (0) and first point (4, 5).
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  dict set layers [$layer getId] $layer
}
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
    }
    set codes [$wire length]
    for {set i 0} {$i < $codes} {incr i} {
      if {([$wire getOpcode $i] & 31) != 14} {
        continue
      }
      if {$i < 3 || ([$wire getOpcode [expr {$i - 3}]] & 31) != 0
          || ([$wire getOpcode [expr {$i - 2}]] & 31) != 4
          || ([$wire getOpcode [expr {$i - 1}]] & 31) != 5} {
        puts "metal route: net [$net getName] has a patch that does not start a path"
        exit 1
      }
      set layer [dict get $layers [$wire getData [expr {$i - 3}]]]
      set x [$wire getData [expr {$i - 2}]]
      set y [$wire getData [expr {$i - 1}]]
      odb::dbSBox_create $swire $layer \
        [expr {$x + [$wire getData $i]}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
        [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}] NONE
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal route: $held nets held with $held_shapes shapes, [dict size $changed] to route"

# ROUTE
# Changed nets stay on M5 and below, so that V5, M6, V6 and M7 keep the released masks.
set bottom_layer [lindex [split $signal_layers -] 0]
set_routing_layers -signal $bottom_layer-$::env(METAL_TOP_LAYER)
global_route -verbose
# No generated vias: the patched DEF keeps the edited DEF's via definitions.
detailed_route -output_drc [file rootname $::env(METAL_OUT)]_drc.rpt \
  -disable_via_gen -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
write_def $::env(METAL_OUT)

# CHECKS
# A changed net is open when one of its pins is not reached from the first one through wires
# that touch on a layer and through the vias that join two layers.
proc apart_pins {net} {
  set boxes {}
  set joins {}
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $walker begin [$net getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      set ends {}
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
          lappend ends [llength $boxes]
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      lappend joins $ends
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set ends {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend ends [llength $boxes]
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend joins $ends
    lappend pins [lindex $ends 0]
  }
  foreach bterm [$net getBTerms] {
    set ends {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend ends [llength $boxes]
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend joins $ends
    lappend pins [lindex $ends 0]
  }
  set linked {}
  foreach ends $joins {
    foreach end $ends {
      dict lappend linked $end {*}$ends
    }
  }

  set reached [dict create [lindex $pins 0] 1]
  set queue [list [lindex $pins 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue this]
    lassign [lindex $boxes $this] layer x1 y1 x2 y2
    set next {}
    if {[dict exists $linked $this]} {
      set next [dict get $linked $this]
    }
    for {set i 0} {$i < [llength $boxes]} {incr i} {
      lassign [lindex $boxes $i] other ox1 oy1 ox2 oy2
      if {$other eq $layer && $ox1 <= $x2 && $ox2 >= $x1 && $oy1 <= $y2 && $oy2 >= $y1} {
        lappend next $i
      }
    }
    foreach i $next {
      if {![dict exists $reached $i]} {
        dict set reached $i 1
        lappend queue $i
      }
    }
  }
  set apart 0
  foreach pin $pins {
    if {![dict exists $reached $pin]} {
      incr apart
    }
  }
  return $apart
}

set open {}
dict for {name net} $changed {
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL" || [apart_pins $net] > 0} {
    lappend open $name
  }
}
puts "metal route: $violations violations, [llength $open] changed nets open $open"
if {$violations != 0 || [llength $open] > 0} {
  exit 1
}
