source flow/hiz_cull/floorplan.tcl
