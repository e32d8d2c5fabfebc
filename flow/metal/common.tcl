# PLACES
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_centre {inst} {
  box_centre [$inst getBBox]
}

proc nearest_point {x y points} {
  set best ""
  set distance inf
  foreach point $points {
    set d [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$d < $distance} {
      set distance $d
      set best $point
    }
  }
  return $best
}

# Length of a Manhattan spanning tree of the points, in dbu. It lies above the Steiner tree that
# the router builds, by at most half, so a load estimated from it errs high.
proc spanning_length {points} {
  if {[llength $points] < 2} {
    return 0
  }
  set reached [list [lindex $points 0]]
  set left [lrange $points 1 end]
  set length 0
  while {[llength $left] > 0} {
    set best_index 0
    set best inf
    set index 0
    foreach point $left {
      foreach other $reached {
        set d [expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}]
        if {$d < $best} {
          set best $d
          set best_index $index
        }
      }
      incr index
    }
    set length [expr {$length + $best}]
    lappend reached [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
  }
  return $length
}

# SPARE PLAN
proc read_plan {path} {
  if {![file readable $path]} {
    flow_fail "spare plan $path not readable"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set columns [split [lindex $lines 0] \t]
  if {[lrange $columns 0 6] ne {cluster x_um y_um row control clock gate}} {
    flow_fail "$path: unexpected header $columns"
  }
  set plan {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
      flow_fail "$path: unparsed line '$line'"
    }
    dict set plan [lindex $fields 0] [dict create clock [lindex $fields 5] gate [lindex $fields 6]]
  }
  return $plan
}

# NETS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Layers at or above V5 that a net's wiring uses, empty when it has none there.
proc high_wiring {net} {
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return ""
  }
  set layers {}
  set walker [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $walker begin [$net getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set top [$via getTopLayer]
        if {[$top getRoutingLevel] >= 6} {
          dict set layers V[expr {[$top getRoutingLevel] - 1}] 1
        }
      } elseif {[[$shape getTechLayer] getRoutingLevel] >= 6} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  return [lsort [dict keys $layers]]
}

proc nearest_scan_enable {x y} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm SE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [inst_centre $inst] ix iy
    lappend candidates [list [expr {abs($ix - $x) + abs($iy - $y)}] [$pin getNet]]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    if {[high_wiring [lindex $candidate 1]] eq ""} {
      return [lindex $candidate 1]
    }
  }
  flow_fail "no scan enable net below V5"
}

# TIMING
# Rising clock arrival at a flop's clock pin at one corner, early and late, in ps.
proc clock_arrival {inst corner} {
  set pin [get_pins [$inst getName]/CLK]
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    flow_fail "no clock arrival at [$inst getName]/CLK at $corner"
  }
  list $early $late
}

proc pin_hold_slack {iterm corner} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set path [lindex [find_timing_paths -path_delay min -corner $corner -to [get_pins $name]] 0]
  if {$path eq ""} {
    flow_fail "no hold path to $name at $corner"
  }
  get_property $path slack
}

proc wire_capacitance_per_um {rc_script} {
  set file [open $rc_script]
  set text [read $file]
  close $file
  if {![regexp -line {^set_wire_rc -signal .*-capacitance ([0-9.Ee+-]+)} $text -> capacitance]} {
    flow_fail "$rc_script sets no signal wire capacitance"
  }
  return $capacitance
}

# A new net's worst slew and capacitance as shares of their limits, in percent, from its pins and
# a wire capacitance laid on the net by its spanning length.
proc net_estimate {net capacitance_per_um} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [box_centre [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    lappend points [box_centre [$bterm getBBox]]
  }
  set length [ord::dbu_to_microns [spanning_length $points]]
  set_load [expr {$length * $capacitance_per_um}] [get_nets [$net getName]]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -net [get_nets [$net getName]]}
  set shares {}
  foreach check {{max slew} {max capacitance}} {
    if {![regexp "$check\\n\\nPin\[^\\n\]*\\n-+\\n\\S+\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)" $text -> limit value]} {
      flow_fail "no $check check on [$net getName]"
    }
    lappend shares [expr {100.0 * $value / $limit}]
  }
  list {*}$shares $length
}

# SCAN CHAINS
# A chain is followed from its first flop: the next stage is the one scan flop whose SI the QN
# reaches, directly or through the buffers that hold repair put on it.
proc next_scan_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set found {}
    set following {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          lappend found [$iterm getInst]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend following $output
          }
        }
      }
    }
    if {[llength $found] > 0} {
      return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
    }
    set nets $following
  }
  return ""
}

proc trace_chains {table} {
  set block [ord::get_db_block]
  if {![file readable $table]} {
    flow_fail "chain table $table not readable"
  }
  set file [open $table]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lrange [split [lindex $lines 0] \t] 0 3] ne {chain clock length first}} {
    flow_fail "$table: no chain table header"
  }
  set chains {}
  foreach line [lrange $lines 1 end] {
    lassign [split $line \t] chain clock length first
    set inst [$block findInst [string map {\\ ""} $first]]
    if {$inst eq "NULL"} {
      flow_fail "chain $chain: no first flop $first"
    }
    set links {}
    set count 1
    while {1} {
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
      set next [next_scan_flop $net]
      if {$next eq ""} {
        break
      }
      lappend links [list [$inst getName] [$next getName]]
      set inst $next
      incr count
    }
    if {$count != $length} {
      flow_fail "chain $chain: $count flops traced, the table has $length"
    }
    dict set chains $chain [list $clock $links]
  }
  return $chains
}

# The flow's constraint check, with the freed enables of turned-on gates passed by as well as
# input ports without loads: an ICG enable on no net is an unconstrained endpoint by design here.
proc check_constraints_freed {report freed} {
  utl::redirectStringBegin
  check_setup -verbose
  set log [utl::redirectStringEnd]
  set file [open $report w]
  puts -nonewline $file $log
  close $file
  set block [ord::get_db_block]
  set faults {}
  foreach line [split $log \n] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line] || $line eq ""} {
      continue
    }
    if {[regexp {^  (\S+)$} $line -> name]} {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
        continue
      }
      if {[regexp {^(.+)/ENA$} $name -> gate] && $gate in $freed} {
        continue
      }
    }
    lappend faults [string trim $line]
  }
  if {[llength $faults] > 0} {
    flow_fail "check_setup: [llength $faults] findings, first [lrange $faults 0 4]"
  }
  puts "check_setup clean but for unloaded input ports and [llength $freed] freed enables"
}
