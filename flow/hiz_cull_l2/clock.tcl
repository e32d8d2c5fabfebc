source flow/hiz_cull/clock.tcl
