// Per-beat minimum and maximum of sixteen depths, per-tile accumulation and rounding.
module rld_reduce (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              beat_valid,
  input  logic [5:0]        beat_index,
  input  logic [15:0][23:0] beat_depth,
  output logic              tile_done,      // the summary register loads at this edge
  output logic [63:0]       summary,
  output logic              busy
);

  // LEVELS 1 AND 2
  // Sample 2k pairs with 2k+1, then pair k with k+1 of the result. The dep_data pins
  // are placed in this order, so keep the pairing when editing.
  logic [7:0][23:0] low1;
  logic [7:0][23:0] high1;
  logic [3:0][23:0] low2;
  logic [3:0][23:0] high2;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (beat_depth[2 * k] < beat_depth[2 * k + 1]) begin
        low1[k] = beat_depth[2 * k];
        high1[k] = beat_depth[2 * k + 1];
      end else begin
        low1[k] = beat_depth[2 * k + 1];
        high1[k] = beat_depth[2 * k];
      end
    end
    for (int k = 0; k < 4; k++) begin
      low2[k] = low1[2 * k] < low1[2 * k + 1] ? low1[2 * k] : low1[2 * k + 1];
      high2[k] = high1[2 * k] > high1[2 * k + 1] ? high1[2 * k] : high1[2 * k + 1];
    end
  end

  logic             stage1_valid;
  logic [5:0]       stage1_index;
  logic [3:0][23:0] stage1_low;
  logic [3:0][23:0] stage1_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      stage1_index <= beat_index;
      stage1_low <= low2;
      stage1_high <= high2;
    end
  end

  // LEVELS 3 AND 4
  logic [1:0][23:0] low3;
  logic [1:0][23:0] high3;
  logic [23:0]      low4;
  logic [23:0]      high4;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      low3[k] = stage1_low[2 * k] < stage1_low[2 * k + 1] ? stage1_low[2 * k] : stage1_low[2 * k + 1];
      high3[k] = stage1_high[2 * k] > stage1_high[2 * k + 1] ? stage1_high[2 * k] : stage1_high[2 * k + 1];
    end
    low4 = low3[0] < low3[1] ? low3[0] : low3[1];
    high4 = high3[0] > high3[1] ? high3[0] : high3[1];
  end

  logic        stage2_valid;
  logic [5:0]  stage2_index;
  logic [23:0] stage2_low;
  logic [23:0] stage2_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_index <= stage1_index;
      stage2_low <= low4;
      stage2_high <= high4;
    end
  end

  // TILE ACCUMULATOR
  // Beat b holds pixel row b / 2, so its quadrant is 2 * b[5] + b[0] and the first beat
  // of each quadrant has b[4:1] = 0.
  logic [23:0]      tile_low;
  logic [3:0][23:0] quad_high;
  logic [1:0]       quad;

  assign quad = {stage2_index[5], stage2_index[0]};

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      if (stage2_index == 6'd0 || stage2_low < tile_low) begin
        tile_low <= stage2_low;
      end
      if (stage2_index[4:1] == 4'd0 || stage2_high > quad_high[quad]) begin
        quad_high[quad] <= stage2_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done <= 1'b0;
    end else begin
      tile_done <= stage2_valid & (stage2_index == 6'd63);
    end
  end

  // ROUNDING
  // The maximum rounds up to a 12-bit code, and a result of 0x1000 saturates to 0xFFF,
  // which stands for no bound.
  logic [3:0][11:0] quad_code;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (quad_high[q][23:12] == 12'hFFF) begin
        quad_code[q] = 12'hFFF;
      end else begin
        quad_code[q] = quad_high[q][23:12] + {11'd0, quad_high[q][11:0] != 12'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_done) begin
      summary <= {tile_low[23:8], quad_code[3], quad_code[2], quad_code[1], quad_code[0]};
    end
  end

  assign busy = stage1_valid | stage2_valid | tile_done;

endmodule
