rtl/cull_pkg.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/rf_64x64.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/rld_ingest.sv
rtl/rld_reduce.sv
rtl/rld_writer.sv
rtl/bank_sequencer.sv
rtl/sum_bank.sv
rtl/prim_queue.sv
rtl/tile_walker.sv
rtl/cull_interlock.sv
rtl/cull_lane.sv
rtl/cull_xbar.sv
rtl/cull_retire.sv
rtl/cull_regs.sv
rtl/ahb_slave.sv
rtl/hiz_cull.sv
