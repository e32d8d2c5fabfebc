rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/pair/pair_broadcast.sv
rtl/pair/pair_reload.sv
rtl/pair/pair_join.sv
rtl/pair/pair_ahb.sv
rtl/pair/hiz_pair.sv
