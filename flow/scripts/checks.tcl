proc flow_fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# An SDC object that matches nothing only warns in the timer, so the read is captured and any
# warning stops the stage.
proc read_sdc_strict {path} {
  if {![file readable $path]} {
    flow_fail "constraints $path not readable"
  }
  utl::redirectStringBegin
  set failed [catch {read_sdc $path} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    flow_fail "reading $path: $message"
  }
  # STA-1122 comes from two cells of one fast Liberty file, whenever the constraints start the
  # timer (after the tree they do, for the mean clock arrival); it names no SDC object. STA-3793
  # names pins of a hardened unit's timing view that the netlist ties, such as the address bit
  # that the pair clears at both units; it names no SDC object either.
  set warnings [regexp -all -inline -line {^\[WARNING STA-(?!1122\]|3793\])[0-9]+\].*$} $log]
  if {[llength $warnings] > 0} {
    flow_fail "[llength $warnings] warnings reading $path, first: [lindex $warnings 0]"
  }
}

proc check_constraints {report} {
  utl::redirectStringBegin
  check_setup -verbose
  set log [utl::redirectStringEnd]
  set file [open $report w]
  puts -nonewline $file $log
  close $file
  set warnings [regexp -all -inline -line {^Warning: .*$} $log]

  # Once input delays take a reference pin, the layout tool lists each input port without loads
  # as an unconstrained endpoint (OpenSTA does not). Such a port ends no path, so only the other
  # names count.
  if {[regexp {Warning: There are \d+ unconstrained endpoints\.\n((?:  \S+\n?)+)} $log -> names]} {
    set block [ord::get_db_block]
    set real {}
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [llength [[$bterm getNet] getITerms]] > 0} {
        lappend real $name
      }
    }
    if {[llength $real] == 0} {
      set warnings [lsearch -all -inline -not -regexp $warnings {unconstrained endpoints}]
      puts "check_setup: [llength $names] input ports without loads listed as endpoints, passed by"
    }
  }
  if {[llength $warnings] > 0} {
    puts -nonewline $log
    flow_fail "check_setup: [join $warnings {; }]"
  }
  puts "check_setup clean"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      flow_fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        flow_fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros legal: [llength $macros]"
  return [llength $macros]
}

proc check_supplies {args} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      flow_fail "supply $net: $message"
    }
  }
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 5} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$unconnected > 0} {
    flow_fail "$unconnected supply pins unconnected"
  }
  puts "supplies connected"
}

proc write_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
  write_verilog $out_dir/$stage.v
}

# Extraction annotates the session's first corner only, so the SPEF is read back for each corner.
proc extract_for_timing {spef} {
  global platform_dir corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
}

proc worst_slack_ps {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  get_property $path slack
}

# Worst slew or load of any pin as a share of its limit, in percent
proc limit_share_pct {kind} {
  if {$kind eq "slew"} {
    set slack [sta::max_slew_check_slack_limit]
  } else {
    set slack [sta::max_capacitance_check_slack_limit]
  }
  format %.1f [expr {100.0 * (1.0 - $slack)}]
}

# A new hold cell goes to the centre of the pins that it drives, so that its weak output has a
# short wire. Legalization then finds it a site nearby.
proc place_hold_cells {known} {
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $known [$inst getName]] || ![regexp {^hold\d+$} [$inst getName]]} {
      continue
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
      }
    }
    if {$loads > 0} {
      $inst setLocation [expr {$x / $loads - [[$inst getMaster] getWidth] / 2}] [expr {$y / $loads}]
      incr placed
    }
  }
  puts "hold cells placed at their loads: $placed"
}
