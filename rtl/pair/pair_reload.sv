// Reload steering: each announce to the unit that owns its tile, its beats after it.
module pair_reload (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // DEPTH PORT
  input  logic              dep_ann_valid,
  output logic              dep_ann_ready,
  input  logic [12:0]       dep_ann_tile,
  input  logic [3:0]        dep_ann_epoch,
  input  logic [2:0]        dep_ann_func,
  input  logic              dep_valid,
  output logic              dep_ready,
  input  logic [511:0]      dep_data,
  input  logic              dep_last,

  // UNITS
  output logic              even_ann_valid,
  input  logic              even_ann_ready,
  output logic              odd_ann_valid,
  input  logic              odd_ann_ready,
  output logic [12:0]       ann_tile,
  output logic [3:0]        ann_epoch,
  output logic [2:0]        ann_func,
  output logic              even_beat_valid,
  input  logic              even_beat_ready,
  output logic              odd_beat_valid,
  input  logic              odd_beat_ready,
  output logic [511:0]      beat_data,
  output logic              beat_last
);

  // ANNOUNCE STAGE
  // The owner is x[0] of the tile, known only with the data, so dep_ann_ready needs both
  // units ready. The owner's ready then takes a waiting announce in the cycle of acceptance.
  logic ann_accept;
  logic ann_valid;
  logic ann_owner;                          // 1 for u_odd
  logic ann_take;

  assign dep_ann_ready = even_ann_ready & odd_ann_ready;
  assign ann_accept = dep_ann_valid & dep_ann_ready;
  assign ann_take = ann_valid & (ann_owner ? odd_ann_ready : even_ann_ready);
  assign even_ann_valid = ann_valid & ~ann_owner;
  assign odd_ann_valid = ann_valid & ann_owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ann_valid <= 1'b0;
    end else begin
      ann_valid <= ann_accept | (ann_valid & ~ann_take);
    end
  end

  logic ann_clk;

  clock_gate u_ann_gate (
    .clk         (clk),
    .enable      (ann_accept),
    .test_enable (scan_en),
    .gated_clk   (ann_clk)
  );

  always_ff @(posedge ann_clk) begin
    ann_tile <= dep_ann_tile;
    ann_epoch <= dep_ann_epoch;
    ann_func <= dep_ann_func;
    ann_owner <= dep_ann_tile[0];
  end

  // OWNER FIFO
  // One entry for every announce accepted here whose 64th beat has not been accepted yet.
  // Each unit holds at most 16 reloads, and the pair accepts an announce only while both
  // units have room, so the units and the announce stage together hold at most 32 of them.
  // The head is kept in a register of its own, because it steers dep_ready. The fill is told
  // by the indexes and an empty flag, so that the late push and pop only select.
  logic [31:0] owner_entry;
  logic [4:0]  write_index;
  logic [4:0]  next_index;                  // the entry behind the head
  logic        owner_push;
  logic        owner_pop;
  logic        owner_empty;
  logic        owner_single;
  logic        owner_full;
  logic        head_owner;
  logic        next_owner;

  assign owner_push = ann_accept;
  assign owner_single = ~owner_empty & (write_index == next_index);
  assign owner_full = ~owner_empty & (write_index == next_index - 5'd1);
  assign next_owner = owner_entry[next_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 5'd0;
      next_index <= 5'd1;
      owner_empty <= 1'b1;
    end else begin
      if (owner_push) begin
        write_index <= write_index + 5'd1;
      end
      if (owner_pop) begin
        next_index <= next_index + 5'd1;
      end
      if (owner_push) begin
        owner_empty <= 1'b0;
      end else if (owner_pop) begin
        owner_empty <= owner_single;
      end
    end
  end

  // The free entry at write_index is written whenever dep_ann_ready is high, so that
  // dep_ann_valid reaches only the indexes, the empty flag and a gate. The FIFO is never
  // full while dep_ann_ready is high.
  always_ff @(posedge clk) begin
    if (dep_ann_ready) begin
      owner_entry[write_index] <= dep_ann_tile[0];
    end
  end

  // While the FIFO is empty, or its last entry leaves, the head takes the port's tile bit
  // whether or not an announce is accepted.
  always_ff @(posedge clk) begin
    if (owner_pop) begin
      head_owner <= owner_single ? dep_ann_tile[0] : next_owner;
    end else if (owner_empty) begin
      head_owner <= dep_ann_tile[0];
    end
  end

  // BEAT STAGE
  // Beats are counted here as the unit counts them. dep_last is passed on and does not end
  // a tile.
  logic        beat_accept;
  logic        beat_valid;
  logic        beat_owner;
  logic        beat_take;
  logic        head_ready;
  logic [5:0]  beat_count;

  assign head_ready = head_owner ? odd_beat_ready : even_beat_ready;
  assign beat_take = beat_valid & (beat_owner ? odd_beat_ready : even_beat_ready);
  assign dep_ready = ~owner_empty & head_ready & (~beat_valid | beat_take);
  assign beat_accept = dep_valid & dep_ready;
  assign owner_pop = beat_accept & (beat_count == 6'd63);
  assign even_beat_valid = beat_valid & ~beat_owner;
  assign odd_beat_valid = beat_valid & beat_owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_count <= 6'd0;
    end else begin
      beat_valid <= beat_accept | (beat_valid & ~beat_take);
      if (beat_accept) begin
        beat_count <= beat_count + 6'd1;
      end
    end
  end

  // The register has an explicit gate that opens only on acceptance, so dep_valid drives a
  // single gate enable. Only the depth of each sample is kept. The units do not read stencil,
  // so its bits reach them as 0.
  logic              beat_clk;
  logic [15:0][23:0] beat_depth;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    for (int i = 0; i < 16; i++) begin
      beat_depth[i] <= dep_data[32 * i +: 24];
    end
    beat_last <= dep_last;
    beat_owner <= head_owner;
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_data[32 * i +: 24] = beat_depth[i];
      beat_data[32 * i + 24 +: 8] = 8'd0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(owner_push & !owner_pop & owner_full));
      assert (!(owner_pop & owner_empty));
      assert (!(dep_ann_ready & owner_full));
      assert (!ann_accept | !ann_valid | ann_take);
    end
  end

endmodule
