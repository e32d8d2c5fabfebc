# CTRL.COUNT_HOLD and ID revision 3 on the release 1.5 spares
# Net names are the routed base's. Index bits come from the QN pins of u_ahb.req_index, so
# u_regs._0186_ is "index bits 3:2 not zero", u_regs._0183_ "index bits 1:0 not zero" and
# u_regs._0719_ "index is not 1". _3554_ is the synchronized core reset, active high.

# FIFTH WRITE-DATA BIT, HCLK
# Loaded on issue like bits 3:0, whose flops sit behind the slave's own clock gate with issue
# (u_ahb._011_) as enable. The spare flop runs on its group's clock, so the load is a mux, and
# u_ahb._003_ is the issue flop's QN. The port had no load in the base, so the stage gives it a
# port buffer.
cell wdata4 SDFHx1 clock=hclk register=u_ahb.req_wdata[4]$_DFFE_PP_
wdata4.D wdata4_next
wdata4.QN wdata4_n
cell wdata4_q INVx2
wdata4_q.A wdata4_n
wdata4_q.Y wdata4
cell wdata4_mux AO22x1
wdata4_mux.A1 base:u_ahb._011_
wdata4_mux.A2 base:ahb_hwdata[4]
wdata4_mux.B1 base:u_ahb._003_
wdata4_mux.B2 wdata4
wdata4_mux.Y wdata4_next

# CTRL[4] REGISTER
# The same load terms as CULL_OFF's own mux: u_regs._0720_ keeps the value (core reset released
# and no CTRL write), u_regs._0721_ is its complement (CTRL write or core reset).
cell hold SDFHx1 clock=clk register=u_regs.cfg_count_hold$_DFFE_PP_
hold.D hold_next
hold.QN hold_n
cell hold_q INVx2
hold_q.A hold_n
hold_q.Y hold
cell hold_load NOR2x1
hold_load.A base:_3554_
hold_load.B wdata4_n
hold_load.Y hold_written
cell hold_mux AO22x1
hold_mux.A1 base:u_regs._0720_
hold_mux.A2 hold
hold_mux.B1 base:u_regs._0721_
hold_mux.B2 hold_written
hold_mux.Y hold_next

# EVENT REGISTERS HELD
# Each event register's next value is ANDed with the inverted hold, mostly by moving the reset
# pin of the gate ahead of it. net1580 is the released core reset (active high when running),
# so its pins on the event logic take "released and not held" instead, and the active-high
# reset _3554_ on record_q and stall_q takes "reset or held". net1571, the same reset on the
# tests_q[0] and tests_q[2] gates, and the input net of reload_q run on M6 and M7, which the
# change keeps, so those three registers are gated on other pins.
cell running NOR2x1
running.A base:_3554_
running.B hold
running.Y running
drive u_regs._1379_/B running
drive u_regs._1384_/C running
drive u_regs._1387_/B running
drive u_regs._1385_/B running

cell stopped INVx2
stopped.A running
stopped.Y stopped
drive u_regs._1402_/B stopped
drive u_regs._1404_/B stopped

cell tests0_gate NAND2x1
tests0_gate.A base:u_regs._0705_
tests0_gate.B hold_n
tests0_gate.Y tests0_gated_n
cell tests0_drive INVx2
tests0_drive.A tests0_gated_n
tests0_drive.Y tests0_gated
drive u_regs.tests_q[0]$_DFF_P_/D tests0_gated

cell tests2_gate NOR2x1
tests2_gate.A base:u_regs._0707_
tests2_gate.B hold
tests2_gate.Y tests2_gated
drive u_regs.tests_q[2]$_DFF_P_/D tests2_gated

cell reload_reset_n NOR2x1
reload_reset_n.A base:_3468_
reload_reset_n.B hold
reload_reset_n.Y reload_clear_n
cell reload_reset INVx2
reload_reset.A reload_clear_n
reload_reset.Y reload_clear
drive u_regs._1403_/B reload_clear

# READ DATA
# ID bit 0 is set for index 0, and CTRL bit 4 reads the hold for index 1. Each OAI22 takes the
# old next value through an inverter: Y = old | (select).
cell id_old INVx2
id_old.A base:u_regs._0739_
id_old.Y id_old_n
cell id_bit0 OAI22x1
id_bit0.A1 base:u_regs._0186_
id_bit0.A2 base:u_regs._0183_
id_bit0.B1 id_old_n
id_bit0.B2 id_old_n
id_bit0.Y rdata0_next
drive u_regs.rdata[0]$_DFFE_PP_/D rdata0_next

cell ctrl_old INVx2
ctrl_old.A base:u_regs._0759_
ctrl_old.Y ctrl_old_n
cell ctrl_bit4 OAI22x1
ctrl_bit4.A1 base:u_regs._0719_
ctrl_bit4.A2 hold_n
ctrl_bit4.B1 ctrl_old_n
ctrl_bit4.B2 ctrl_old_n
ctrl_bit4.Y rdata4_next
drive u_regs.rdata[4]$_DFFE_PP_/D rdata4_next
