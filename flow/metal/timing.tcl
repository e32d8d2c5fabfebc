set clock_tree_built 1
set load_from $::env(PNR_DIR)/final.odb
source flow/scripts/load.tcl
source flow/scripts/spare_gates.tcl
source flow/metal/common.tcl
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out_dir/final.spef
}
set freed [free_spare_enables]
check_constraints_freed $out_dir/reports/final_check_setup.rpt $freed
stage_reports final

# CHANGED NETS
# Worst setup and hold slack of the paths through each changed net, at each corner. A tie net
# carries no path.
set block [ord::get_db_block]
set list [open $out_dir/changed_nets.txt]
set names [split [string trim [read $list]] \n]
close $list
set table [open $out_dir/reports/changed_timing.tsv w]
set columns {net pins}
foreach corner [dict keys $corners] {
  lappend columns setup_${corner}_ps hold_${corner}_ps
}
puts $table [join $columns \t]
foreach name $names {
  set net [get_nets $name]
  set row [list $name [expr {[[$block findNet $name] getITermCount] + [[$block findNet $name] getBTermCount]}]]
  foreach corner [dict keys $corners] {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $net] 0]
      lappend row [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
    }
  }
  puts $table [join $row \t]
}
close $table
puts "metal: timing of [llength $names] changed nets in $out_dir/reports/changed_timing.tsv"
