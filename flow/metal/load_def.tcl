set platform_dir $::env(PNR_PLATFORM_DIR)
source $::env(PNR_BLOCK_DIR)/setup.tcl
set_thread_count $::env(PNR_THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(METAL_DEF)
write_db $::env(METAL_ODB)
