// Tests one tile a cycle against its summary and occluder state.
//
// The LANES lanes are instantiated by cull_xbar (g_lane[l].u_lane), which also holds the
// plane registers that the lanes share.
module cull_lane (
  input  logic               clk,
  input  logic               rst_n,

  // REQUEST (C3)
  input  logic               req_valid,
  input  logic [1:0]         req_byte,        // entry[1:0], byte of the state word
  input  logic [2:0]         req_dx,
  input  logic [2:0]         req_dy,

  // SHARED PLANE (C4)
  input  logic [31:0]        plane_z0,
  input  logic [23:0]        plane_dzdx,
  input  logic [23:0]        plane_dzdy,
  input  logic [3:0]         plane_epoch,
  input  logic               plane_greater,
  input  logic               plane_blocked,
  input  logic [63:0]        rd_summary,
  input  logic [31:0]        rd_state,

  // QUADRANT AND TILE OFFSETS (C5)
  input  logic [3:0][26:0]   quad_offset,
  input  logic [26:0]        tile_offset,

  // COMPARE (C6)
  input  logic               cmp_greater,
  input  logic               cmp_or_equal,

  output logic               cull              // C7
);

  // Depth values are kept in 1/16 depth LSB. Every corner value of the cull rule is a
  // multiple of 16 in its 1/256 units, so nothing is lost.

  // C4 PLANE AT THE TILE ORIGIN, USE RULE
  logic        valid4;
  logic [1:0]  byte4;
  logic [2:0]  dx4;
  logic [2:0]  dy4;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  state;             // func[1] plays no part in the direction
  /* verilator lint_on UNUSEDSIGNAL */
  logic        use4;
  logic signed [32:0] z0_wide;
  logic signed [32:0] dzdx_wide;
  logic signed [32:0] dzdy_wide;
  logic signed [32:0] origin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    byte4 <= req_byte;
    dx4 <= req_dx;
    dy4 <= req_dy;
  end

  // State byte {valid, func, epoch}. The stored function has the primitive's direction
  // when func[2] equals plane_greater and func[0] does not.
  assign state = rd_state[8 * byte4 +: 8];
  assign use4 = valid4 & state[7] & (state[3:0] == plane_epoch) & (state[6] == plane_greater)
              & (state[4] != plane_greater) & ~plane_blocked;

  // origin = z0 + 2 * dzdx * dx + 2 * dzdy * dy, as one sum of partial products
  assign z0_wide = 33'(signed'(plane_z0));
  assign dzdx_wide = 33'(signed'(plane_dzdx));
  assign dzdy_wide = 33'(signed'(plane_dzdy));
  assign origin = z0_wide
                + (dx4[0] ? dzdx_wide <<< 1 : '0)
                + (dx4[1] ? dzdx_wide <<< 2 : '0)
                + (dx4[2] ? dzdx_wide <<< 3 : '0)
                + (dy4[0] ? dzdy_wide <<< 1 : '0)
                + (dy4[1] ? dzdy_wide <<< 2 : '0)
                + (dy4[2] ? dzdy_wide <<< 3 : '0);

  // C5 CORNERS
  logic               use5;
  logic [63:0]        summary5;
  logic signed [32:0] origin5;
  logic signed [32:0] quad_min [4];
  logic signed [32:0] tile_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use5 <= 1'b0;
    end else begin
      use5 <= use4;
    end
  end

  always_ff @(posedge clk) begin
    summary5 <= rd_summary;
    origin5 <= origin;
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_min[q] = origin5 + 33'(signed'(quad_offset[q]));
    end
  end

  assign tile_max = origin5 + 33'(signed'(tile_offset));

  // C6 COMPARE
  logic               use6;
  logic [63:0]        summary6;
  logic signed [32:0] quad_min6 [4];
  logic signed [32:0] tile_max6;
  logic [3:0]         quad_cull;
  logic               tile_cull;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use6 <= 1'b0;
    end else begin
      use6 <= use5;
    end
  end

  always_ff @(posedge clk) begin
    summary6 <= summary5;
    quad_min6 <= quad_min;
    tile_max6 <= tile_max;
  end

  // quad_max << 20 and tile_min << 16 in 1/256 LSB become << 16 and << 12 here. The
  // offsets already hold the tolerance.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_cull[q] = (summary6[12 * q +: 12] != 12'hFFF)
                   & (cmp_or_equal ? quad_min6[q] > signed'({5'd0, summary6[12 * q +: 12], 16'd0})
                                   : quad_min6[q] >= signed'({5'd0, summary6[12 * q +: 12], 16'd0}));
    end
  end

  assign tile_cull = cmp_or_equal ? tile_max6 < signed'({5'd0, summary6[63:48], 12'd0})
                                  : tile_max6 <= signed'({5'd0, summary6[63:48], 12'd0});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cull <= 1'b0;
    end else begin
      cull <= use6 & (cmp_greater ? tile_cull : &quad_cull);
    end
  end

endmodule
