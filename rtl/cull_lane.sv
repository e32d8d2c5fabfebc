// Tests one tile a cycle against its summary and occluder state.
//
// The LANES lanes are instantiated by cull_xbar (g_lane[l].u_lane), which also holds the
// plane registers that the lanes share.
module cull_lane (
  input  logic               clk,
  input  logic               rst_n,

  // REQUEST AND SLOPES (C3)
  input  logic               req_valid,
  input  logic [1:0]         req_byte,        // entry[1:0], byte of the state word
  input  logic [2:0]         req_dx,
  input  logic [2:0]         req_dy,
  input  logic [23:0]        slope_dzdx,
  input  logic [23:0]        slope_dzdy,
  input  logic [25:0]        slope_dzdx3,     // 3 * dzdx
  input  logic [25:0]        slope_dzdy3,     // 3 * dzdy

  // SHARED PLANE (C4)
  input  logic [31:0]        plane_z0,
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

  // C3 SLOPE TERMS
  // The slopes' share of the origin, 2 * dzdx * dx + 2 * dzdy * dy, is reduced a cycle
  // ahead to two rows in carry-save form, so that C4 adds z0 and these two rows in one
  // adder. With the shared 3 * slope each offset takes two rows. The rows are kept at the
  // full 33 bits, where their sum modulo 2^33 is exact.
  logic signed [32:0] x_low;
  logic signed [32:0] x_high;
  logic signed [32:0] y_low;
  logic signed [32:0] y_high;
  logic [32:0]        save_sum;
  logic [32:0]        save_carry;
  logic [32:0]        slope_sum;
  logic [32:0]        slope_carry;

  function automatic logic signed [32:0] times_low(
    input logic [1:0]  k,
    input logic [23:0] slope,
    input logic [25:0] slope3
  );
    case (k)
      2'd1: return 33'(signed'(slope)) <<< 1;
      2'd2: return 33'(signed'(slope)) <<< 2;
      2'd3: return 33'(signed'(slope3)) <<< 1;
      default: return '0;
    endcase
  endfunction

  assign x_low = times_low(req_dx[1:0], slope_dzdx, slope_dzdx3);
  assign x_high = req_dx[2] ? 33'(signed'(slope_dzdx)) <<< 3 : '0;
  assign y_low = times_low(req_dy[1:0], slope_dzdy, slope_dzdy3);
  assign y_high = req_dy[2] ? 33'(signed'(slope_dzdy)) <<< 3 : '0;

  // two rows of full adders, four rows to two
  assign save_sum = x_low ^ x_high ^ y_low;
  assign save_carry = {(x_low[31:0] & x_high[31:0]) | (x_low[31:0] & y_low[31:0])
                       | (x_high[31:0] & y_low[31:0]), 1'b0};
  assign slope_sum = save_sum ^ save_carry ^ y_high;
  assign slope_carry = {(save_sum[31:0] & save_carry[31:0]) | (save_sum[31:0] & y_high[31:0])
                        | (save_carry[31:0] & y_high[31:0]), 1'b0};

  // C4 PLANE AT THE TILE ORIGIN, USE RULE
  logic        valid4;
  logic [1:0]  byte4;
  logic [32:0] slope_sum4;
  logic [32:0] slope_carry4;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  state;             // func[1] plays no part in the direction
  /* verilator lint_on UNUSEDSIGNAL */
  logic        use4;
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
    slope_sum4 <= slope_sum;
    slope_carry4 <= slope_carry;
  end

  // State byte {valid, func, epoch}. The stored function has the primitive's direction
  // when func[2] equals plane_greater and func[0] does not.
  assign state = rd_state[8 * byte4 +: 8];
  assign use4 = valid4 & state[7] & (state[3:0] == plane_epoch) & (state[6] == plane_greater)
              & (state[4] != plane_greater) & ~plane_blocked;

  assign origin = 33'(signed'(plane_z0)) + signed'(slope_sum4) + signed'(slope_carry4);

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
