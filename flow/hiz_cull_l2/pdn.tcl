source flow/hiz_cull/pdn.tcl
