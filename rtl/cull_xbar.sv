// Routes window slots to the lanes and banks, and the lanes' verdicts back to the slots.
//
// The LANES cull lanes are instantiated here (g_lane[l].u_lane), together with the plane
// registers that they share.
module cull_xbar #(
  parameter int LANES = 4,
  localparam int SEL = $clog2(LANES)
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // WINDOW (C2)
  input  logic [LANES-1:0]          win_sent,
  input  logic [LANES-1:0][12:0]    win_tile,
  input  logic [LANES-1:0][2:0]     win_dx,
  input  logic [LANES-1:0][2:0]     win_dy,
  input  logic [31:0]               plane_z0,
  input  logic [23:0]               plane_dzdx,
  input  logic [23:0]               plane_dzdy,
  input  logic [3:0]                plane_epoch,
  input  logic                      plane_greater,
  input  logic                      plane_or_equal,
  input  logic                      plane_blocked,

  // BANK READ PORTS (C3 request, C4 data)
  output logic [3:0]                bank_rd_valid,
  output logic [3:0][9:0]           bank_rd_entry,
  input  logic [3:0][63:0]          bank_rd_summary,
  input  logic [3:0][31:0]          bank_rd_state,

  // VERDICTS (C8)
  output logic [LANES-1:0]          slot_cull,

  output logic [2:0]                ev_tests,
  output logic [2:0]                ev_culls
);

  // SLOT TO LANE
  // With four lanes the lane is the bank {y[0], c[0]}, with two it is c[0] ^ y[0]. The
  // slots of a window keep their order within a 2 x 2 block, so lane l always takes slot
  // l ^ swap, where swap is the lane of slot 0.
  logic [SEL-1:0] swap;

  if (LANES == 4) begin : g_swap4
    assign swap = {win_tile[0][7], win_tile[0][1]};
  end else begin : g_swap2
    assign swap = win_tile[0][7] ^ win_tile[0][1];
  end

  // C3 REQUESTS
  logic [LANES-1:0]        req_valid;
  logic [LANES-1:0][12:0]  req_tile;
  logic [LANES-1:0][2:0]   req_dx;
  logic [LANES-1:0][2:0]   req_dy;
  logic [LANES-1:0][LANES-1:0] lane_slot;   // [lane][slot], one-hot

  // Each lane's valid is an AND-OR over the sent slots, not an index by swap, so that it
  // stays a known 0 while nothing is sent. swap comes from window registers that load from
  // the queue head, which is unknown from reset to the first record.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < LANES; k++) begin
        lane_slot[l][k] = (SEL'(l) ^ swap) == SEL'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        req_valid[l] <= |(win_sent & lane_slot[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      req_tile[l] <= win_tile[SEL'(l) ^ swap];
      req_dx[l] <= win_dx[SEL'(l) ^ swap];
      req_dy[l] <= win_dy[SEL'(l) ^ swap];
    end
  end

  // Entry {y[5:1], c[5:1]} of global tile {y, c, parity}
  logic [LANES-1:0][9:0] req_entry;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      req_entry[l] = {req_tile[l][12:8], req_tile[l][6:2]};
    end
  end

  // BANKS
  // Lane 0 of two serves banks 0 and 3 and lane 1 banks 1 and 2; the tile's y[0] picks
  // the bank of the pair.
  logic [LANES-1:0][63:0] lane_summary;
  logic [LANES-1:0][31:0] lane_state;

  if (LANES == 4) begin : g_bank4
    assign bank_rd_valid = req_valid;
    assign bank_rd_entry = req_entry;
    assign lane_summary = bank_rd_summary;
    assign lane_state = bank_rd_state;
  end else begin : g_bank2
    logic [1:0] bank_odd4;

    always_ff @(posedge clk) begin
      bank_odd4 <= {req_tile[1][7], req_tile[0][7]};
    end

    for (genvar b = 0; b < 4; b++) begin : g_port
      localparam int L = (b >> 1) ^ (b & 1);
      assign bank_rd_valid[b] = req_valid[L] & (req_tile[L][7] == 1'(b >> 1));
      assign bank_rd_entry[b] = req_entry[L];
    end

    for (genvar l = 0; l < 2; l++) begin : g_data
      assign lane_summary[l] = bank_odd4[l] ? bank_rd_summary[3 - l] : bank_rd_summary[l];
      assign lane_state[l] = bank_odd4[l] ? bank_rd_state[3 - l] : bank_rd_state[l];
    end
  end

  // SHARED PLANE
  // One copy serves every lane. C3 and C4 hold the plane (the lanes take the slopes in
  // C3 and z0 in C4), C5 the corner offsets of a tile in 1/16 depth LSB with the
  // tolerance folded in, C6 the compare kind.
  logic [31:0] z0_3;
  logic [23:0] dzdx_3;
  logic [23:0] dzdy_3;
  logic [25:0] dzdx3_3;
  logic [25:0] dzdy3_3;
  logic [3:0]  epoch_3;
  logic        greater_3;
  logic        or_equal_3;
  logic        blocked_3;

  logic [31:0] z0_4;
  logic [23:0] dzdx_4;
  logic [23:0] dzdy_4;
  logic [3:0]  epoch_4;
  logic        greater_4;
  logic        or_equal_4;
  logic        blocked_4;

  always_ff @(posedge clk) begin
    z0_3 <= plane_z0;
    dzdx_3 <= plane_dzdx;
    dzdy_3 <= plane_dzdy;
    dzdx3_3 <= 26'(signed'(plane_dzdx)) + 26'(signed'({plane_dzdx, 1'b0}));
    dzdy3_3 <= 26'(signed'(plane_dzdy)) + 26'(signed'({plane_dzdy, 1'b0}));
    epoch_3 <= plane_epoch;
    greater_3 <= plane_greater;
    or_equal_3 <= plane_or_equal;
    blocked_3 <= plane_blocked;
    z0_4 <= z0_3;
    dzdx_4 <= dzdx_3;
    dzdy_4 <= dzdy_3;
    epoch_4 <= epoch_3;
    greater_4 <= greater_3;
    or_equal_4 <= or_equal_3;
    blocked_4 <= blocked_3;
  end

  // A quadrant's least corner lies at the far side of each negative slope, the tile's
  // greatest corner at the far side of each positive one (32 pixels = 2 * slope here).
  // Each offset is one multiple of each slope, picked by its sign, plus the tolerance.
  logic signed [26:0] dzdx_wide;
  logic signed [26:0] dzdy_wide;
  logic signed [1:0][26:0] quad_x;       // quadrant column 0 and 1
  logic signed [1:0][26:0] quad_y;       // quadrant row 0 and 1
  logic signed [26:0] tile_x;
  logic signed [26:0] tile_y;
  logic signed [3:0][26:0] quad_offset;
  logic signed [26:0] tile_offset;
  logic signed [3:0][26:0] quad_offset_5;
  logic signed [26:0] tile_offset_5;
  logic        greater_5;
  logic        or_equal_5;
  logic        greater_6;
  logic        or_equal_6;

  assign dzdx_wide = 27'(signed'(dzdx_4));
  assign dzdy_wide = 27'(signed'(dzdy_4));
  assign quad_x[0] = dzdx_4[23] ? dzdx_wide : '0;
  assign quad_x[1] = dzdx_4[23] ? dzdx_wide <<< 1 : dzdx_wide;
  assign quad_y[0] = dzdy_4[23] ? dzdy_wide : '0;
  assign quad_y[1] = dzdy_4[23] ? dzdy_wide <<< 1 : dzdy_wide;
  assign tile_x = dzdx_4[23] ? '0 : dzdx_wide <<< 1;
  assign tile_y = dzdy_4[23] ? '0 : dzdy_wide <<< 1;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_offset[q] = quad_x[q % 2] + quad_y[q / 2] - 27'(cull_pkg::TOLERANCE);
    end
  end

  assign tile_offset = tile_x + tile_y + 27'(cull_pkg::TOLERANCE);

  always_ff @(posedge clk) begin
    quad_offset_5 <= quad_offset;
    tile_offset_5 <= tile_offset;
    greater_5 <= greater_4;
    or_equal_5 <= or_equal_4;
    greater_6 <= greater_5;
    or_equal_6 <= or_equal_5;
  end

  // LANES
  logic [LANES-1:0] lane_cull;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cull_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .req_valid    (req_valid[l]),
      .req_byte     (req_tile[l][3:2]),
      .req_dx       (req_dx[l]),
      .req_dy       (req_dy[l]),
      .slope_dzdx   (dzdx_3),
      .slope_dzdy   (dzdy_3),
      .slope_dzdx3  (dzdx3_3),
      .slope_dzdy3  (dzdy3_3),
      .plane_z0     (z0_4),
      .plane_epoch  (epoch_4),
      .plane_greater(greater_4),
      .plane_blocked(blocked_4),
      .rd_summary   (lane_summary[l]),
      .rd_state     (lane_state[l]),
      .quad_offset  (quad_offset_5),
      .tile_offset  (tile_offset_5),
      .cmp_greater  (greater_6),
      .cmp_or_equal (or_equal_6),
      .cull         (lane_cull[l])
    );
  end

  // LANE TO SLOT (C7)
  logic [SEL-1:0] swap_3;
  logic [SEL-1:0] swap_4;
  logic [SEL-1:0] swap_5;
  logic [SEL-1:0] swap_6;
  logic [SEL-1:0] swap_7;

  always_ff @(posedge clk) begin
    swap_3 <= swap;
    swap_4 <= swap_3;
    swap_5 <= swap_4;
    swap_6 <= swap_5;
    swap_7 <= swap_6;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cull <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        slot_cull[k] <= lane_cull[SEL'(k) ^ swap_7];
      end
    end
  end

  // EVENTS
  always_comb begin
    ev_tests = '0;
    ev_culls = '0;
    for (int l = 0; l < LANES; l++) begin
      ev_tests = ev_tests + 3'(req_valid[l]);
      ev_culls = ev_culls + 3'(lane_cull[l]);
    end
  end

endmodule
