set out_dir $::env(PNR_DIR)
set platform_dir $::env(PNR_PLATFORM_DIR)
set stage [expr {[info exists ::env(PNR_PICTURE)] ? $::env(PNR_PICTURE) : "place"}]
source $::env(PNR_BLOCK_DIR)/setup.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $out_dir/$stage.def

# The supply straps would hide the cells, so only the outline of the grid is kept.
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.1 $out_dir/$stage.png
