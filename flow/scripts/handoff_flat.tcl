set corner $::env(HANDOFF_CORNER)
set source_dir $::env(HANDOFF_SOURCE)
set platform_dir $::env(PNR_PLATFORM_DIR)
source $::env(PNR_BLOCK_DIR)/setup.tcl
source flow/scripts/handoff_arcs.tcl

# LIBRARIES
foreach vt $vt_flavours {
  foreach group $liberty_groups {
    set name [string map [list % ${vt}VT_$corner] $group]
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${name}.lib*] 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# DESIGN
read_verilog $source_dir/final.v
link_design $::env(PNR_DESIGN)

# The constraints are read with the port budgets counted from the clock edge, not from the mean
# arrival. Every compared port gets a delay of 0 below, and the timer cannot take off a delay that
# has a reference pin once the port has two of them (scan_en in shift mode).
set clock_tree_built 0
read_sdc $::env(HANDOFF_SDC)
read_spef $source_dir/final.spef
set_propagated_clock [all_clocks]

# ARCS
constrain_arcs
set out [open $::env(HANDOFF_FLAT) w]
puts $out "port\tclock\tcheck\tps"
foreach {port clock key value} [measure_arcs] {
  if {$value eq ""} {
    puts "FAIL flat timing: no path for [check_name $key] at $port against $clock"
    exit 1
  }
  puts $out [join [list $port $clock [check_name $key] [format %.1f $value]] "\t"]
}
close $out
puts "flat timing: $arc_mode $corner arcs in $::env(HANDOFF_FLAT)"
