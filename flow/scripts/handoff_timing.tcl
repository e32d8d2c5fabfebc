set corner $::env(HANDOFF_CORNER)
set source_dir $::env(HANDOFF_SOURCE)
set view $::env(HANDOFF_VIEW)
set platform_dir $::env(PNR_PLATFORM_DIR)
source $::env(PNR_BLOCK_DIR)/setup.tcl
source flow/scripts/checks.tcl
set_thread_count $::env(PNR_THREADS)

# LIBRARIES
# Only this corner's Liberty is read, since a second corner in the session gives every view the
# slow clock-to-output.
foreach vt $vt_flavours {
  foreach group $liberty_groups {
    set name [string map [list % ${vt}VT_$corner] $group]
    set lib [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${name}.lib*]
    if {[llength $lib] != 1} {
      flow_fail "no single Liberty file for $name"
    }
    read_liberty [lindex $lib 0]
  }
}
# Hardened units take their own view of this corner and mode.
set macro_libs [lmap master $macro_masters {string cat $platform_dir/lib/NLDM/$master.lib}]
if {[info exists macro_views_from_level] && $macro_views_from_level} {
  set macro_libs [string map [list % $corner] $::env(HANDOFF_MACRO_LIBS)]
}
foreach lib $macro_libs {
  read_liberty $lib
}

# DESIGN
read_db $source_dir/final.odb
source flow/scripts/spare_gates.tcl
free_spare_enables
set clock_tree_built 1
read_sdc_strict $::env(HANDOFF_SDC)
read_spef $source_dir/final.spef
set_propagated_clock [all_clocks]

# VIEW
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(PNR_DESIGN) $view
