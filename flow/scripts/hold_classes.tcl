set corner $::env(HOLD_CORNER)
set platform_dir $::env(PNR_PLATFORM_DIR)
source $::env(PNR_BLOCK_DIR)/setup.tcl

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
set tag [dict get $corners $corner]
foreach vt $vt_flavours {
  foreach group $liberty_groups {
    set name [string map [list % ${vt}VT_$tag] $group]
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${name}.lib*] 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# DESIGN
# The parasitics come first, so that the constraints pick the port budgets' reference register
# on the wires, as sign-off does.
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)
set clock_tree_built 1
read_sdc $::env(PNR_SDC)

# CLASSES
# The classes of the buffer count: input ports by interface, SRAM inputs by macro, and SI pins.
# Each endpoint counts once in a class, with its worst hold slack over the class's paths.
set classes {}
foreach interface {dep_ prim_ alloc_ ahb_ scan_} {
  set ports [get_ports -quiet $interface* -filter "direction == input"]
  dict set classes "port $interface" [list -from $ports]
}
foreach master $macro_masters {
  set pins {}
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  dict set classes "SRAM $master" [list -to $pins]
}
set scan_inputs [get_pins -quiet -hierarchical */SI]
dict set classes "shift SI" [list -to $scan_inputs]

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

# REPORT
set out [open $::env(HOLD_OUT) w]
puts $out "corner\tclass\tendpoints\tworst_ps\tmedian_ps\tunder_20_ps"
puts [format "%-28s %9s %9s %9s %9s" class endpoints worst median "under 20"]
dict for {class selection} $classes {
  set slacks {}
  foreach path [find_timing_paths -path_delay min {*}$selection -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend slacks [get_property $path slack]
  }
  if {[llength $slacks] == 0} {
    puts "hold classes: no timed path in class $class"
    exit 1
  }
  set worst [tcl::mathfunc::min {*}$slacks]
  set narrow [llength [lmap slack $slacks {expr {$slack < 20 ? $slack : [continue]}}]]
  set row [list $corner $class [llength $slacks] [format %.1f $worst] [format %.1f [median $slacks]] $narrow]
  puts $out [join $row \t]
  puts [format "%-28s %9d %9.1f %9.1f %9d" $class [llength $slacks] $worst [median $slacks] $narrow]
}

# Setup through the hold cells, which are slowest at the slow corner
set hold_pins [get_pins -quiet -of_objects [get_cells -quiet hold*] -filter "direction == output"]
if {[llength $hold_pins] > 0} {
  set path [lindex [find_timing_paths -path_delay max -through $hold_pins -sort_by_slack -group_path_count 1] 0]
  set setup [format %.1f [get_property $path slack]]
  puts $out [join [list $corner "setup through hold cells" [llength $hold_pins] $setup - -] \t]
  puts "worst setup through [llength $hold_pins] hold cells: $setup ps, to [get_full_name [get_property $path endpoint]]"
}
close $out
puts "hold classes: $::env(HOLD_OUT)"
