source flow/hiz_cull/eco.tcl
