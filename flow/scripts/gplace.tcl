set load_from $::env(PNR_DIR)/floorplan.odb
source flow/scripts/load.tcl
source flow/scripts/scan.tcl
source flow/scripts/spares.tcl

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# The lane fences served global placement only.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
set chains [scan_stitch]
scan_enable_tree $chains $scan_enable_buffer $scan_enable_fanout

# SPARES
# The tree builder moves a clock gate towards its sinks, so each spare group's gate is held
# beside its anchor cluster, where a change moves its enable. A level that plans no metal-only
# change sets spare_cells to 0.
if {![info exists spare_cells] || $spare_cells} {
  spare_insert
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_gate [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

write_stage gplace
