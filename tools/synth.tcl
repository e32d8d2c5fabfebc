set top $::env(SYNTH_TOP)
set kit $::env(SYNTH_KIT)
set out_dir $::env(SYNTH_DIR)
set vt_flavours $::env(SYNTH_VT)
set macro_masters $::env(SYNTH_MACROS)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells come first, because the first library sets the time unit (ps); the macros' views are in ns.
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# A hardened block's abstract comes with its timing views, not with the kit.
if {[info exists ::env(SYNTH_MACRO_LEFS)]} {
    read_lef {*}$::env(SYNTH_MACRO_LEFS)
} else {
    foreach master $macro_masters {
        read_lef $kit/lef/$master.lef
    }
}
flow_source $kit/setRC.tcl

# DESIGN
set sources {}
set includes {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} {
        continue
    } elseif {[string match "+incdir+*" $line]} {
        lappend includes {*}[split [string range $line 8 end] "+"]
    } elseif {[string match "-*" $line]} {
        error "file list option '$line' is not handled here"
    } else {
        lappend sources $line
    }
}
close $list
set read_options [list -top $top]
foreach folder $includes {
    if {$folder ne ""} {
        lappend read_options -include $folder
    }
}
# Top-level parameters, such as LANES=2 for the two-lane build; empty for the signed-off block.
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$sources

# Registers keep their names and polarity, so that sign-off's register-by-register checks and the
# scan swap find every one of them. Constant and duplicate registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells are grouped by module for the size report; logic is still optimised across the borders.
set_keep_hierarchy -all -across

if {$::env(SYNTH_CLOCK_GATE) ne ""} {
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis aims at a late derate 5% above the layout's, to leave room for what placement, the
# clock tree and routing lose.
set_timing_derate -late 1.10

# BUILD
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v

# SIZE BY UNIT AND THRESHOLD VOLTAGE
# Every cell name begins with the path of its kept module. Cells count towards the first two levels
# of that path, so that each lane and bank shows apart.
set total 0
foreach cell [get_cells *] {
    set path [lrange [split [get_full_name $cell] /] 0 end-1]
    set unit [expr {[llength $path] ? [join [lrange $path 0 1] /] : "(top)"}]
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit) 0
        set unit_area($unit) 0.0
    }
    incr unit_cells($unit)
    set unit_area($unit) [expr {$unit_area($unit) + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        continue
    }
    incr total
    set flavour [expr {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> vt] ? $vt : "other"}]
    incr flavour_cells($flavour)
}
set report [open $out_dir/size.txt w]
puts $report [format "%-32s %8s %12s" unit cells area_um2]
foreach unit [lsort [array names unit_cells]] {
    puts $report [format "%-32s %8d %12.1f" $unit $unit_cells($unit) $unit_area($unit)]
}

set cells 0
set area 0.0
foreach unit [array names unit_cells] {
    incr cells $unit_cells($unit)
    set area [expr {$area + $unit_area($unit)}]
}
puts $report [format "%-32s %8d %12.1f" "all, macros included" $cells $area]
puts $report ""
puts $report [format "%-32s %8s %8s" flavour cells share]
foreach flavour [lsort [array names flavour_cells]] {
    set share [expr {100.0 * $flavour_cells($flavour) / $total}]
    puts $report [format "%-32s %8d %7.1f%%" $flavour $flavour_cells($flavour) $share]
}
puts $report [format "%-32s %8d" "standard cells" $total]
close $report
