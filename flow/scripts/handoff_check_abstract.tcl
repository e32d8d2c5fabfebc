set platform_dir $::env(PNR_PLATFORM_DIR)
set design $::env(PNR_DESIGN)
source $::env(PNR_BLOCK_DIR)/setup.tcl

proc check_fail {message} {
  puts "FAIL abstract: $message"
  exit 1
}

# Side of a box against an outline, or core for a box that touches no edge.
proc box_side {box width height} {
  lassign $box x0 y0 x1 y1
  set sides {}
  if {$x0 == 0} { lappend sides W }
  if {$x1 == $width} { lappend sides E }
  if {$y0 == 0} { lappend sides S }
  if {$y1 == $height} { lappend sides N }
  if {$sides eq ""} { return core }
  return [join $sides ""]
}

# LIBRARIES AND DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [lmap master $macro_masters {string cat $platform_dir/lef/$master.lef}]
if {[info exists macro_views_from_level] && $macro_views_from_level} {
  set macro_lefs $::env(PNR_MACRO_LEFS)
}
foreach lef $macro_lefs {
  read_lef $lef
}
if {[catch {read_lef $::env(HANDOFF_VIEW)} message]} {
  check_fail "reading $::env(HANDOFF_VIEW): $message"
}
read_def $::env(HANDOFF_DEF)

set db [ord::get_db]
set abstract [$db findMaster $design]
if {$abstract eq "NULL"} {
  check_fail "no macro $design in $::env(HANDOFF_VIEW)"
}
set block [ord::get_db_block]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  check_fail "the DEF's outline does not start at the origin"
}

# SIZE
set width [$die xMax]
set height [$die yMax]
if {[$abstract getWidth] != $width || [$abstract getHeight] != $height} {
  check_fail "size [$abstract getWidth] x [$abstract getHeight] against the DEF's $width x $height"
}
if {[$abstract getType] ne "BLOCK"} {
  check_fail "class [$abstract getType], not BLOCK"
}

# PINS
# Each pin's direction, use, layers, shapes and side must match its DEF pin. A level of hardened
# units gives its supply pins every M7 stripe of the supply as well (HANDOFF_SUPPLY_STRIPES).
set stripes [expr {[info exists ::env(HANDOFF_SUPPLY_STRIPES)] && $::env(HANDOFF_SUPPLY_STRIPES)}]
set pins {}
foreach mterm [$abstract getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
if {[dict size $pins] != [llength [$block getBTerms]]} {
  check_fail "[dict size $pins] pins against [llength [$block getBTerms]] in the DEF"
}
set sides {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    check_fail "pin $name of the DEF is missing"
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$stripes && [$bterm getSigType] in {POWER GROUND}} {
    foreach swire [[$bterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
          lappend shapes [list M7 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  set shapes [lsort -unique $shapes]
  lassign [dict get $pins $name] direction use abstract_shapes
  if {$direction ne [$bterm getIoType] || $use ne [$bterm getSigType]} {
    check_fail "pin $name is $direction $use against [$bterm getIoType] [$bterm getSigType] in the DEF"
  }
  if {$abstract_shapes ne $shapes} {
    check_fail "pin $name has shapes [lrange $abstract_shapes 0 1] against the DEF's [lrange $shapes 0 1]"
  }
  foreach shape $shapes {
    set layer [lindex $shape 0]
    set side [box_side [lrange $shape 1 4] $width $height]
    if {$use eq "SIGNAL" && $side eq "core"} {
      check_fail "signal pin $name has a shape off the edge"
    }
    dict incr sides "$side $layer"
  }
}

# SUPPLIES
foreach {net use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $net] || [lindex [dict get $pins $net] 1] ne $use} {
    check_fail "no $use pin $net"
  }
}

# FEED POINTS
# Every feed point of the level's power sources must lie on a shape of its net's pin.
set fed 0
if {[info exists ::env(HANDOFF_FEEDS)]} {
  if {[catch {open $::env(HANDOFF_FEEDS)} file]} {
    check_fail "cannot read $::env(HANDOFF_FEEDS)"
  }
  set text [read $file]
  close $file
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\n\\\]" $text -> points]} {
      check_fail "no $net sources in $::env(HANDOFF_FEEDS)"
    }
    set found [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $points]
    if {![llength $found]} {
      check_fail "no $net feed point in $::env(HANDOFF_FEEDS)"
    }
    foreach {- layer x y} $found {
      set hit 0
      foreach shape [lindex [dict get $pins $net] 2] {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer eq $layer && $x0 <= $x * $dbu && $x * $dbu <= $x1 && $y0 <= $y * $dbu && $y * $dbu <= $y1} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        check_fail "$net feed point ($x, $y) on $layer lies on no shape of the pin $net"
      }
      incr fed
    }
  }
}

# OBSTRUCTIONS
# The whole outline must be closed on every routing layer up to the top one.
set covered {}
foreach box [$abstract getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] eq "ROUTING" && [$box xMin] == 0 && [$box yMin] == 0
      && [$box xMax] == $width && [$box yMax] == $height} {
    lappend covered [$layer getName]
  }
}
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level <= $top_level && [$layer getName] ni $covered} {
    check_fail "routing layer [$layer getName] is not closed over the outline"
  }
}

# SUMMARY
puts "abstract: $design [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, [dict size $pins] pins, obstructions on [join [lsort $covered] { }]"
dict for {key count} $sides {
  puts "abstract: side $key, $count shapes"
}
set feeds [expr {$fed ? ", $fed feed points on its supply pins" : ""}]
puts "PASS abstract: matches $::env(HANDOFF_DEF)$feeds"
