# Steep planes pass unculled, on the release 1.5 spares
# Net names are the routed base's. The walker's slope registers are read at their QN pins or at
# the crossbar's inverters behind them (u_xbar._1897_, _1902_, _1821_, _1826_, which feed the
# C3 copies dzdx_3 and dzdy_3). Here _1145_ is ~r_dzdx[22], u_xbar._0608_ is r_dzdx[23], _1121_
# is ~r_dzdy[22] and _1122_ is ~r_dzdy[23]. The QN net of r_dzdx[23] (_1146_) and the true copy
# of r_dzdx[22] (u_xbar._0601_) both run on M6, which the change keeps, so the x pair takes one
# bit of each polarity.

# SLOPE IN RANGE
# Bits 23 and 22 are equal when the slope lies within -2^22 to 2^22 - 1. The x pair has mixed
# polarity and takes an XOR2 for the equality. The y pair is inverted on both bits and takes an
# XNOR2.
cell x_flat XOR2x1
x_flat.A base:_1145_
x_flat.B base:u_xbar._0608_
x_flat.Y slope_x_flat

cell y_flat XNOR2x1
y_flat.A base:_1121_
y_flat.B base:_1122_
y_flat.Y slope_y_flat

cell steep NAND2x1
steep.A slope_x_flat
steep.B slope_y_flat
steep.Y plane_steep

# BLOCKED FLAG
# u_xbar._1732_ is plane_blocked as the base computes it (the AO32 u_xbar._2925_ of r_func[2],
# rise and fall), with the C3 register u_xbar.blocked_3 as its only load. The AO22 with both
# pins of each pair on one net is an OR2, and its output takes the register's D.
cell blocked_or AO22x1
blocked_or.A1 base:u_xbar._1732_
blocked_or.A2 base:u_xbar._1732_
blocked_or.B1 plane_steep
blocked_or.B2 plane_steep
blocked_or.Y blocked_next
drive u_xbar.blocked_3$_DFF_P_/D blocked_next
