set corner $::env(SKEW_CORNER)
set platform_dir $::env(PNR_PLATFORM_DIR)
source $::env(PNR_BLOCK_DIR)/setup.tcl

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# A level of hardened units reads the units' views that it names, the others the kit's macros.
set macro_views_from_level [expr {[info exists macro_views_from_level] && $macro_views_from_level}]
if {$macro_views_from_level} {
  foreach lef $::env(PNR_MACRO_LEFS) {
    read_lef $lef
  }
} else {
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}
set tag [dict get $corners $corner]
foreach vt $vt_flavours {
  foreach group $liberty_groups {
    set name [string map [list % ${vt}VT_$tag] $group]
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${name}.lib*] 0]
  }
}
if {$macro_views_from_level} {
  foreach pattern $::env(PNR_MACRO_LIBS) {
    read_liberty [string map [list % $tag] $pattern]
  }
} else {
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

# DESIGN
# The constraints pick the clock-path slew limit of the corner that sign-off names.
set ::env(SIGNOFF_CORNER) $tag
read_def $::env(SKEW_DEF)
source flow/scripts/spare_gates.tcl
free_spare_enables
set clock_tree_built 1
read_sdc $::env(PNR_SDC)
if {[info exists ::env(SKEW_SPEF)]} {
  read_spef $::env(SKEW_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# ARRIVALS
# Each register clock pin's rising arrival, early and late, and the root clock gate that it sits
# behind (free for none).
proc root_gate {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return free
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[string match *.u_cell $name] && [string match ICGx* [get_property [get_lib_cells -of_objects $cell] name]]} {
      return [string range $name 0 end-7]
    }
    if {[string match spare_*_gate $name]} {
      return $name
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set clock_input [lindex $inputs 0]
    foreach input $inputs {
      if {[get_property $input is_clock]} {
        set clock_input $input
      }
    }
    set net [get_nets -of_objects $clock_input]
  }
  return free
}

set out [open $::env(SKEW_OUT) w]
puts $out "corner\tclock\tpin\tkind\tbehind\tearly_ps\tlate_ps"
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property [get_lib_cells -of_objects $cell] name] in $macro_masters ? "macro" : "flop"}]
    # A spare gate that is still off has its enable on its tie, so no edge reaches its flops.
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && $early <= $late} {
      set early [format %.2f $early]
      set late [format %.2f $late]
    } else {
      set early off
      set late off
    }
    puts $out [join [list $corner [get_name $clock] [get_full_name $pin] $kind [root_gate $pin] $early $late] "\t"]
  }
}
close $out
puts "skew report: $::env(SKEW_OUT)"

# CLOCK-PATH SLEW
# Every pin on the clock paths from the clock ports to the registers, tree buffers and gates
# included, with its worst slew and the spare gate that it sits behind (- for none). A spare
# gate's own pins count as behind it.
proc clock_path_pins {port} {
  set pins {}
  set nets [list [list [get_nets $port] -]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item net behind
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set below $behind
      if {[string match spare_*_gate [get_full_name $cell]]} {
        set below [get_full_name $cell]
      }
      lappend pins $pin $below
      if {![regexp {^(BUF|INV|CKINV|ICG)} [get_property $cell ref_name]]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pins $output $below
        lappend nets [list [get_nets -of_objects $output] $below]
      }
    }
  }
  return $pins
}

if {[info exists ::env(SKEW_SLEW_OUT)]} {
  set out [open $::env(SKEW_SLEW_OUT) w]
  puts $out "corner\tclock\tpin\tbehind\tslew_ps"
  set count 0
  foreach clock [all_clocks] {
    foreach {pin behind} [clock_path_pins [get_name $clock]] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      puts $out [join [list $corner [get_name $clock] [get_full_name $pin] $behind [format %.2f $slew]] "\t"]
      incr count
    }
  }
  close $out
  puts "clock slew report: $::env(SKEW_SLEW_OUT), $count pins"
}
