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

  // EXTREMES OF FOUR
  // All six pairs of a group are compared at once and the winners picked by one-hot
  // selects, which keeps each stage to one comparator delay. Ties go to the higher
  // index for the minimum and to the lower index for the maximum, so exactly one select
  // is set.
  function automatic logic [47:0] extremes(input logic [3:0][23:0] value);
    logic [3:0][3:0] less;                  // less[i][j]: value i below value j, i < j
    logic [3:0]      pick_low;
    logic [3:0]      pick_high;
    logic [23:0]     low;
    logic [23:0]     high;
    less = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        less[i][j] = value[i] < value[j];
      end
    end
    pick_low = 4'hF;
    pick_high = 4'hF;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          pick_low[i] = pick_low[i] & less[i][j];
          pick_high[i] = pick_high[i] & !less[i][j];
        end else if (j < i) begin
          pick_low[i] = pick_low[i] & !less[j][i];
          pick_high[i] = pick_high[i] & less[j][i];
        end
      end
    end
    low = '0;
    high = '0;
    for (int i = 0; i < 4; i++) begin
      low = low | ({24{pick_low[i]}} & value[i]);
      high = high | ({24{pick_high[i]}} & value[i]);
    end
    return {high, low};
  endfunction

  // STAGE 1
  // Samples 4k to 4k+3 form group k, and the dep_data pins are placed in that order, so
  // keep the grouping when editing.
  logic [3:0][47:0] group;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      group[k] = extremes(beat_depth[4 * k +: 4]);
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
      for (int k = 0; k < 4; k++) begin
        stage1_low[k] <= group[k][23:0];
        stage1_high[k] <= group[k][47:24];
      end
    end
  end

  // STAGE 2
  logic [47:0] beat_low;
  logic [47:0] beat_high;

  assign beat_low = extremes(stage1_low);
  assign beat_high = extremes(stage1_high);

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
      stage2_low <= beat_low[23:0];
      stage2_high <= beat_high[47:24];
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
