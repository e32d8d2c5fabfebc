set out_dir $::env(PNR_DIR)
set platform_dir $::env(PNR_PLATFORM_DIR)
set stage [expr {[info exists ::env(PNR_PICTURE)] ? $::env(PNR_PICTURE) : "place"}]
source $::env(PNR_BLOCK_DIR)/setup.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists macro_views_from_level] && $macro_views_from_level} {
  foreach lef $::env(PNR_MACRO_LEFS) {
    read_lef $lef
  }
} else {
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}
read_def $out_dir/$stage.def

# The supply straps would hide the cells, so they are left out of the picture.
set resolution [expr {[info exists ::env(PNR_PICTURE_RESOLUTION)] ? $::env(PNR_PICTURE_RESOLUTION) : 0.1}]
set picture [expr {[info exists ::env(PNR_PICTURE_OUT)] ? $::env(PNR_PICTURE_OUT) : "$out_dir/$stage.png"}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $picture
