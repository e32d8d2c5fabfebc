set platform_dir $::env(PNR_PLATFORM_DIR)
source $::env(PNR_BLOCK_DIR)/setup.tcl

# LIBRARIES AND DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CLASS_DEF)
set block [ord::get_db_block]

# KINDS
# Added cells are told apart by the names that placement, repair and the tree give them.
proc cell_kind {name} {
  foreach {pattern kind} {
    {^hold\d+$} hold {^rebuffer\d+$} setup {^split\d+$} setup {^wire\d+$} setup
    {^remap\d+$} remap {^input\d+$} port {^output\d+$} port {^load\d+$} tie
    {^clkbuf_} tree {^scan_enable_l} scan_enable
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return ""
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# A register, macro or tie cell ends a cone.
proc is_boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC|TIE)} [$master getName]]}
}

# Start points of the cone behind an instance: input ports as port/name, cells as master. A cone
# is followed through at most 5,000 cells.
proc start_points {inst} {
  set found {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue] > 0 && [dict size $seen] < 5000} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend found port/[$bterm getName]
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set cell [$driver getInst]
        if {[is_boundary $cell]} {
          lappend found [[$cell getMaster] getName]
        } elseif {![dict exists $seen [$cell getName]]} {
          dict set seen [$cell getName] 1
          lappend queue $cell
        }
      }
    }
  }
  return $found
}

# End points of the cone below an instance, as master/pin, and outputs as port/name.
proc end_points {inst} {
  set found {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue] > 0 && [dict size $seen] < 5000} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach net [lsort -unique [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}
    }]] {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend found port/[$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        if {[is_boundary $cell]} {
          lappend found [[$cell getMaster] getName]/[[$iterm getMTerm] getName]
        } elseif {![dict exists $seen [$cell getName]]} {
          dict set seen [$cell getName] 1
          lappend queue $cell
        }
      }
    }
  }
  return $found
}

# A buffer that an input port reaches is counted with the port's interface, one that reaches an
# SRAM with the macro, then one that ends only on SI pins as a shift path.
proc buffer_class {inst} {
  global macro_masters
  set interfaces {}
  foreach start [start_points $inst] {
    if {[regexp {^port/([a-z]+_|[a-z]+)} $start -> interface]} {
      lappend interfaces $interface
    }
  }
  if {[llength $interfaces] > 0} {
    return "port [join [lsort -unique $interfaces] {, }]"
  }
  set ends [end_points $inst]
  foreach macro $macro_masters {
    if {[lsearch -glob $ends $macro/*] >= 0} {
      return "SRAM $macro"
    }
  }
  if {[llength $ends] > 0 && [llength [lsearch -all -inline -glob -not $ends */SI]] == 0} {
    return "shift SI"
  }
  if {[lsearch -glob $ends port/*] >= 0} {
    return "other, output ports"
  }
  return "other, registers"
}

# COUNTS
set counts {}
set kinds {}
set buffer_kinds {hold setup}
foreach inst [$block getInsts] {
  set kind [cell_kind [$inst getName]]
  if {$kind eq ""} {
    continue
  }
  dict incr kinds $kind
  if {$kind in $buffer_kinds && [is_buffer $inst]} {
    dict incr counts [list [buffer_class $inst] $kind]
  }
}

# REPORT
set classes {}
foreach prefix {port SRAM shift other} {
  lappend classes {*}[lsort -unique [lmap key [dict keys $counts] {
    expr {[string match "$prefix*" [lindex $key 0]] ? [lindex $key 0] : [continue]}
  }]]
}
set report [open $::env(CLASS_OUT) w]
puts $report "class\t[join $buffer_kinds \t]"
puts [format "%-28s %8s %8s" class {*}$buffer_kinds]
set totals {}
foreach class [concat $classes total] {
  set row {}
  foreach kind $buffer_kinds {
    if {$class eq "total"} {
      lappend row [dict get $totals $kind]
    } else {
      set count [expr {[dict exists $counts [list $class $kind]] ? [dict get $counts [list $class $kind]] : 0}]
      dict incr totals $kind $count
      lappend row $count
    }
  }
  puts $report [join [concat [list $class] $row] \t]
  puts [format "%-28s %8d %8d" $class {*}$row]
}
close $report
puts "added cells by kind: $kinds"
