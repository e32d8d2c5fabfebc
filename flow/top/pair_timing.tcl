fconfigure stdout -buffering line
set run $::env(TOP_RUN)
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
set views $::env(TOP_VIEWS)
set design $::env(PNR_DESIGN)
set platform_dir $::env(PNR_PLATFORM_DIR)
set baseline $::env(TOP_BASELINE)
set top_design $design
set top_copies $::env(TOP_COPIES)
set top_units [expr {[info exists ::env(TOP_UNITS)] ? $::env(TOP_UNITS) : {}}]
set work_dir [file dirname $::env(TOP_OUT)]
source $::env(PNR_BLOCK_DIR)/setup.tcl
source flow/scripts/handoff_spare_gates.tcl

proc top_fail {message} {
  global run mode corner
  puts "FAIL top $run $mode $corner: $message"
  exit 1
}

# Runs a command with its messages in a log of its own, and fails on any warning or error
# that the pattern does not pass.
proc logged {name pass command} {
  global work_dir run mode corner
  set path $work_dir/${run}_${mode}_${corner}_$name.log
  log_begin $path
  set failed [catch {uplevel #0 $command} message]
  log_end
  set file [open $path]
  set text [read $file]
  close $file
  puts -nonewline $text
  if {$failed} {
    top_fail "$name stopped: $message"
  }
  set problems [lsearch -all -inline -regexp -not [regexp -all -inline -line {^(?:Warning|Error).*$} $text] $pass]
  if {[llength $problems] > 0} {
    top_fail "$name gave [llength $problems] warnings or errors, first: [lindex $problems 0]"
  }
  return $text
}

# LIBRARIES
foreach vt $vt_flavours {
  foreach group $liberty_groups {
    set name [string map [list % ${vt}VT_$corner] $group]
    set lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${name}.lib*]
    if {[llength $lib] != 1} {
      top_fail "no single Liberty file for $name"
    }
    read_liberty [lindex $lib 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# TIMING VIEW
# The functional views are DESIGN_CORNER.lib and the shift views DESIGN_shift_CORNER.lib, each
# with one cell named after the block.
if {$run eq "views"} {
  set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
  set view $views/$library.lib
  if {![file readable $view]} {
    top_fail "no timing view $view"
  }
  if {[catch {read_liberty $view} message]} {
    top_fail "reading $view: $message"
  }
  if {[get_lib_cells -quiet $library/$design] eq ""} {
    top_fail "no cell $design in library $library of $view"
  }
}

# NETLISTS
# Only the netlist's fill and tap cells may stay without a Liberty view.
set blank_cells [lsort -unique [concat $fill_cells $tap_master]]
set top [expr {$run eq "alone" ? $design : $::env(TOP_TOP)}]
if {$run ne "views"} {
  if {[catch {read_verilog $views/$design.v} message]} {
    top_fail "reading $views/$design.v: $message"
  }
}
if {$run ne "alone"} {
  if {[catch {read_verilog $::env(TOP_NETLIST)} message]} {
    top_fail "reading $::env(TOP_NETLIST): $message"
  }
}
set link_log [logged link {module (\S+) not found} [list link_design $top]]
foreach {line module} [regexp -all -inline -line {module (\S+) not found} $link_log] {
  if {$module ni $blank_cells} {
    top_fail "unresolved reference to $module"
  }
}
puts "top $run $mode $corner: linked $top, no unresolved reference beyond fill and tap cells"

# COPIES
# Every pin of each copy must be on the top port of its own name with the copy's prefix, or
# on the shared port for the clocks and resets.
set copies {}
if {$run ne "alone"} {
  set shared {clk hclk rst_n hresetn}
  set pin_count {}
  foreach copy $top_copies {
    set instance [get_cells -quiet u_$copy]
    if {$instance eq ""} {
      top_fail "no copy u_$copy in $top"
    }
    if {[get_property $instance ref_name] ne $design} {
      top_fail "u_$copy is a [get_property $instance ref_name], not a $design"
    }
    if {$run eq "views" && [get_property $instance liberty_cell] eq ""} {
      top_fail "u_$copy has no timing view"
    }
    if {$run eq "flat" && ![get_property $instance is_hierarchical]} {
      top_fail "u_$copy has no netlist"
    }
    set pins [get_pins u_$copy/*]
    foreach pin $pins {
      set name [get_property $pin lib_pin_name]
      if {$run eq "flat"} {
        set name [string range [get_full_name $pin] [string length u_$copy/] end]
      }
      set port [expr {[regsub {\[.*} $name {}] in $shared ? $name : "${copy}_$name"}]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        top_fail "u_$copy/$name is not connected"
      }
      set bound [lmap item [get_ports -quiet -of_objects $net] {get_full_name $item}]
      if {$bound ne [list $port]} {
        top_fail "u_$copy/$name is on [expr {[llength $bound] ? [join $bound { }] : {no port}}], not on $port"
      }
    }
    dict set pin_count $copy [llength $pins]
    lappend copies $copy
  }
  if {[llength [lsort -unique [dict values $pin_count]]] != 1} {
    top_fail "the copies have [join [dict values $pin_count] { and }] pins"
  }
  puts "top $run $mode $corner: [join [lmap copy $copies {string cat u_$copy}] { and }] bound,\
    [lindex [dict values $pin_count] 0] pins each"
}

# PARASITICS
# Each copy takes the block's SPEF under its own instance. A net that crosses a copy's pin
# belongs to the top, where the timer looks for its wire, so these nets are read once more
# from the top's own SPEF, which roots the same wires at the top ports. Without it the port
# nets keep only their pin capacitance. A block of hardened units takes under each unit the
# unit's SPEF without the port nets that its own joined SPEF carries (TOP_UNIT_SPEF, % for the
# unit), and then that joined SPEF (TOP_BLOCK_SPEF). Under an instance path the timer adds a
# net's two annotations rather than taking the joined one, so a unit port wire read from both
# files counted twice.
proc read_block_parasitics {name path} {
  global top_units
  foreach unit $top_units {
    logged ${name}_$unit {^$} [list read_spef -path $path$unit [string map [list % $unit] $::env(TOP_UNIT_SPEF)]]
  }
  logged $name {^$} [concat read_spef [expr {$path eq "" ? {} : [list -path [string trimright $path /]]}] \
    [list $::env(TOP_BLOCK_SPEF)]]
}

if {$run eq "alone"} {
  read_block_parasitics parasitics ""
}
if {$run eq "flat"} {
  foreach copy $copies {
    read_block_parasitics parasitics_$copy u_$copy/
  }
  logged parasitics_top {^$} [list read_spef $::env(TOP_PARASITICS)]
}
set unannotated none
if {$run ne "views"} {
  set annotation [logged annotation {^$} {report_parasitic_annotation}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
    top_fail "no parasitic annotation report"
  }
  if {$partly > 0} {
    top_fail "$partly drivers have parasitics that miss some of their pins"
  }
}

# SPARE GROUPS TURNED ON
# Taken off their nets after the parasitics are read and judged, so that the block's SPEF still
# finds every pin of the enable nets.
set freed {}
set blocks [expr {$run eq "alone" ? {""} : $run eq "flat" ? [lmap copy $copies {string cat u_$copy/}] : {}}]
foreach block $blocks {
  lappend freed {*}[free_netlist_spare_enables $block]
  foreach unit $top_units {
    lappend freed {*}[free_netlist_spare_enables $block$unit/]
  }
}

# CONSTRAINTS
# The block alone takes its own constraints as handed off, the pair the top's. A session on the
# views takes the block's latency to its reference register from the block-alone session.
set clock_tree_built 1
if {$run eq "alone"} {
  set constraints [expr {$mode eq "func" ? "$views/$design.sdc" : "$views/${design}_$mode.sdc"}]
} else {
  set constraints $::env(TOP_CONSTRAINTS)/top_$mode.sdc
}
if {$run eq "views"} {
  if {[catch {source $::env(TOP_REFERENCE)} message]} {
    top_fail "reading $::env(TOP_REFERENCE): $message"
  }
}
if {![file readable $constraints]} {
  top_fail "cannot read $constraints"
}
logged constraints {^$} [list read_sdc $constraints]
set_propagated_clock [all_clocks]
foreach gate $freed {
  if {![string is double -strict [get_property [get_pins $gate/GCLK] arrival_max_rise]]} {
    top_fail "no clock edge passes $gate, whose group is on"
  }
}

# REFERENCES
# The first session, the block alone or the top flat with one copy, gives each clock's latency
# from the block's clock port to the register that its budgets count from, for the sessions on
# the views.
proc clock_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  return $loads
}

# {late early} arrival of the clock's rising edge over the pins. The timer's arrival property
# crashed on a timing view's clock pin once it served as a reference pin, so the edges are read
# from its arrival report.
proc clock_edge {pins clock} {
  set late {}
  set early {}
  foreach pin $pins {
    uplevel #0 [list with_output_to_variable ::arrival_text [list report_arrival $pin]]
    set text $::arrival_text
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> low high]} {
      top_fail "no arrival of $clock at [get_full_name $pin]: $text"
    }
    lappend early $low
    lappend late $high
  }
  return [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
}

set clock_edges {}
if {$run eq "alone"} {
  set file [open $::env(TOP_REFERENCE) w]
  puts $file "set top_offsets {}"
  foreach {clock words} [list clk $core hclk $fabric] {
    set reference [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
    lassign [clock_edge [clock_loads $clock] $clock] port_late port_early
    set late [expr {[get_property $reference arrival_max_rise] - $port_late}]
    set early [expr {[get_property $reference arrival_min_rise] - $port_early}]
    puts $file [format "dict set top_offsets %s {late %.3f early %.3f}" $clock $late $early]
    lappend clock_edges block $clock $port_late $port_early
    puts "top $run $mode $corner: $clock budgets count from [get_full_name $reference],\
      [format {%.1f ps late and %.1f ps early} $late $early] after the clock port"
  }
  close $file
} else {
  if {$run eq $baseline} {
    if {[llength $copies] != 1} {
      top_fail "a top with [llength $copies] copies cannot give one offset for the views"
    }
    set file [open $::env(TOP_REFERENCE) w]
    puts $file "set top_offsets {}"
  }
  foreach copy $copies {
    foreach clock {clk hclk} {
      set reference [dict get [copy_reference $clock u_$copy] words]
      puts "top $run $mode $corner: $copy $clock budgets count from [get_full_name [lindex $reference end]]"
      set loads [expr {$run eq "views" ? [get_pins u_$copy/$clock] : [clock_loads u_$copy/$clock]}]
      set edges [clock_edge $loads $clock]
      lappend clock_edges $copy $clock {*}$edges
      if {$run eq $baseline} {
        set pin [lindex $reference end]
        set late [expr {[get_property $pin arrival_max_rise] - [lindex $edges 0]}]
        set early [expr {[get_property $pin arrival_min_rise] - [lindex $edges 1]}]
        puts $file [format "dict set top_offsets %s {late %.3f early %.3f}" $clock $late $early]
        puts "top $run $mode $corner: $clock budgets count [format {%.1f ps late and %.1f ps early} $late $early]\
          after the clock pin of u_$copy"
      }
    }
  }
  if {$run eq $baseline} {
    close $file
  }
}

# PORTS
# The worst path from each input and to each output. A port with no path (unconnected, held by
# case analysis, or without a hold check) gets none, where the port's own slack would read as
# minus its arrival.
proc port_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set out [open $::env(TOP_OUT).part w]
puts $out "run\tmode\tcorner\tcopy\tkind\tname\tmax_ps\tmin_ps"
puts $out [join [list $run $mode $corner all drivers unannotated $unannotated none] "\t"]
foreach {copy clock late early} $clock_edges {
  puts $out [join [list $run $mode $corner $copy clock $clock [format %.1f $late] [format %.1f $early]] "\t"]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set copy shared
  if {$run eq "alone"} {
    set copy block
  } else {
    regexp "^([join $copies |])_(.*)\$" $name -> copy name
  }
  puts $out [join [list $run $mode $corner $copy port $name [port_slack $port max] [port_slack $port min]] "\t"]
}

# REGISTER TO REGISTER
# Paths that start at a register of the copy and end at one of its registers or macros.
if {$run ne "views"} {
  set starts [all_registers -clock_pins]
  set ends [all_registers -data_pins]
  foreach copy [expr {$run eq "alone" ? "block" : $copies}] {
    set prefix [expr {$copy eq "block" ? "" : "u_$copy/"}]
    set own_starts [lsearch -all -inline -glob [lmap pin $starts {get_full_name $pin}] $prefix*]
    set own_ends [lsearch -all -inline -glob [lmap pin $ends {get_full_name $pin}] $prefix*]
    set figures {}
    foreach side {max min} {
      set paths [find_timing_paths -from [get_pins $own_starts] -to [get_pins $own_ends] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        top_fail "no register to register path in $copy"
      }
      set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      lappend figures [format %.1f $worst]
    }
    puts $out [join [list $run $mode $corner $copy inside registers {*}$figures] "\t"]
    puts "top $run $mode $corner: $copy register to register setup [lindex $figures 0] ps, hold [lindex $figures 1] ps"
  }
}
close $out
file rename -force $::env(TOP_OUT).part $::env(TOP_OUT)
puts "top $run $mode $corner: figures in $::env(TOP_OUT)"
