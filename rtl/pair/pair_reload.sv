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
  // dep_ann_ready is a register that sees both units' readies a cycle late, so the pair can
  // accept one announce in the cycle in which a unit stops. The skid entry holds it. The
  // head entry drives both units and is offered only to its owner, x[0] of the tile.
  logic        ann_accept;
  logic        ann_valid;
  logic        ann_take;
  logic        ann_head_free;
  logic        ann_head_load;
  logic        ann_skid_valid;
  logic        ann_skid_load;
  logic        ann_skid_next;
  logic [12:0] ann_skid_tile;
  logic [3:0]  ann_skid_epoch;
  logic [2:0]  ann_skid_func;

  assign ann_accept = dep_ann_valid & dep_ann_ready;
  assign ann_take = ann_valid & (ann_tile[0] ? odd_ann_ready : even_ann_ready);
  assign ann_head_free = ~ann_valid | ann_take;
  assign ann_head_load = ann_head_free & (ann_skid_valid | ann_accept);
  assign ann_skid_load = ann_accept & (ann_skid_valid | ~ann_head_free);
  assign ann_skid_next = ann_skid_valid ? (~ann_head_free | ann_accept) : (ann_accept & ~ann_head_free);
  assign even_ann_valid = ann_valid & ~ann_tile[0];
  assign odd_ann_valid = ann_valid & ann_tile[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ann_valid <= 1'b0;
      ann_skid_valid <= 1'b0;
      dep_ann_ready <= 1'b0;
    end else begin
      ann_valid <= ~ann_head_free | ann_skid_valid | ann_accept;
      ann_skid_valid <= ann_skid_next;
      dep_ann_ready <= ~ann_skid_next & even_ann_ready & odd_ann_ready;
    end
  end

  logic ann_head_clk;
  logic ann_skid_clk;

  clock_gate u_ann_gate (
    .clk         (clk),
    .enable      (ann_head_load),
    .test_enable (scan_en),
    .gated_clk   (ann_head_clk)
  );

  clock_gate u_ann_skid_gate (
    .clk         (clk),
    .enable      (ann_skid_load),
    .test_enable (scan_en),
    .gated_clk   (ann_skid_clk)
  );

  always_ff @(posedge ann_head_clk) begin
    ann_tile <= ann_skid_valid ? ann_skid_tile : dep_ann_tile;
    ann_epoch <= ann_skid_valid ? ann_skid_epoch : dep_ann_epoch;
    ann_func <= ann_skid_valid ? ann_skid_func : dep_ann_func;
  end

  always_ff @(posedge ann_skid_clk) begin
    ann_skid_tile <= dep_ann_tile;
    ann_skid_epoch <= dep_ann_epoch;
    ann_skid_func <= dep_ann_func;
  end

  // OWNER FIFO
  // One entry for every announce accepted here whose 64th beat has not been accepted yet:
  // each waits in the announce stage or is held by its unit, which holds at most 16. The
  // pair accepts only after a cycle in which both units were ready, so with at most 15
  // each, and in that cycle at most one of them took an announce from the stage, which then
  // held at most one. After the accepting edge the units and the stage hold at most
  // 15 + 16 + 1 + 1 = 33. The head is kept in a register of its own, and the fill is told by
  // the indexes and an empty flag, so that the late push and pop only select.
  localparam int OWNER_DEPTH = 33;

  logic [OWNER_DEPTH-1:0] owner_entry;
  logic [5:0]  write_index;
  logic [5:0]  next_index;                  // the entry behind the head
  logic [5:0]  write_step;
  logic [5:0]  next_step;
  logic        owner_push;
  logic        owner_pop;
  logic        owner_empty;
  logic        owner_single;
  logic        owner_full;
  logic        head_owner;
  logic        next_owner;
  logic        owner_after;                 // the head's owner after this edge

  assign write_step = (write_index == 6'(OWNER_DEPTH - 1)) ? 6'd0 : write_index + 6'd1;
  assign next_step = (next_index == 6'(OWNER_DEPTH - 1)) ? 6'd0 : next_index + 6'd1;
  assign owner_push = ann_accept;
  assign owner_single = ~owner_empty & (write_index == next_index);
  assign owner_full = ~owner_empty & (write_step == next_index);
  // Indexes above 32 never occur. The read is 0 there rather than free, so that the
  // netlist and the RTL agree in every state.
  assign next_owner = (next_index < 6'(OWNER_DEPTH)) & owner_entry[next_index];
  assign owner_after = owner_pop ? (owner_single ? dep_ann_tile[0] : next_owner)
                                 : (owner_empty ? dep_ann_tile[0] : head_owner);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 6'd0;
      next_index <= 6'd1;
      owner_empty <= 1'b1;
    end else begin
      if (owner_push) begin
        write_index <= write_step;
      end
      if (owner_pop) begin
        next_index <= next_step;
      end
      owner_empty <= ~owner_push & (owner_pop ? owner_single : owner_empty);
    end
  end

  // The free entry at write_index is written whenever dep_ann_ready is high, so that
  // dep_ann_valid reaches only the indexes, the empty flag and a gate.
  always_ff @(posedge clk) begin
    if (dep_ann_ready) begin
      owner_entry[write_index] <= dep_ann_tile[0];
    end
  end

  always_ff @(posedge clk) begin
    head_owner <= owner_after;
  end

  // BEAT STAGE
  // dep_ready is a register: the FIFO holds a tile after this edge, and the unit that owns
  // it was ready in this cycle. Beats are counted here as the unit counts them. dep_last is
  // passed on and does not end a tile. Each entry keeps the owner it was accepted for.
  logic        beat_accept;
  logic        beat_valid;
  logic        beat_owner;
  logic        beat_take;
  logic        beat_head_free;
  logic        beat_head_load;
  logic        beat_skid_valid;
  logic        beat_skid_load;
  logic        beat_skid_next;
  logic        beat_skid_last;
  logic        beat_skid_owner;
  logic [5:0]  beat_count;

  assign beat_accept = dep_valid & dep_ready;
  assign owner_pop = beat_accept & (beat_count == 6'd63);
  assign beat_take = beat_valid & (beat_owner ? odd_beat_ready : even_beat_ready);
  assign beat_head_free = ~beat_valid | beat_take;
  assign beat_head_load = beat_head_free & (beat_skid_valid | beat_accept);
  assign beat_skid_load = beat_accept & (beat_skid_valid | ~beat_head_free);
  assign beat_skid_next = beat_skid_valid ? (~beat_head_free | beat_accept) : (beat_accept & ~beat_head_free);
  assign even_beat_valid = beat_valid & ~beat_owner;
  assign odd_beat_valid = beat_valid & beat_owner;

  // The unit that owns the head after this edge was ready in this cycle, with the late
  // inputs nearest the register.
  logic ready_for_push;
  logic ready_after_pop;
  logic ready_after_hold;

  assign ready_for_push = owner_push & (dep_ann_tile[0] ? odd_beat_ready : even_beat_ready);
  assign ready_after_pop = owner_single ? ready_for_push : (next_owner ? odd_beat_ready : even_beat_ready);
  assign ready_after_hold = owner_empty ? ready_for_push : (head_owner ? odd_beat_ready : even_beat_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_skid_valid <= 1'b0;
      beat_count <= 6'd0;
      dep_ready <= 1'b0;
    end else begin
      beat_valid <= ~beat_head_free | beat_skid_valid | beat_accept;
      beat_skid_valid <= beat_skid_next;
      if (beat_accept) begin
        beat_count <= beat_count + 6'd1;
      end
      dep_ready <= ~beat_skid_next & (owner_pop ? ready_after_pop : ready_after_hold);
    end
  end

  // Both registers have explicit gates that open only on a load, so dep_valid drives gate
  // enables only. Only the depth of each sample is kept. The units do not read stencil, so
  // its bits reach them as 0.
  logic              beat_head_clk;
  logic              beat_skid_clk;
  logic [15:0][23:0] beat_depth;
  logic [15:0][23:0] beat_skid_depth;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_head_load),
    .test_enable (scan_en),
    .gated_clk   (beat_head_clk)
  );

  clock_gate u_beat_skid_gate (
    .clk         (clk),
    .enable      (beat_skid_load),
    .test_enable (scan_en),
    .gated_clk   (beat_skid_clk)
  );

  always_ff @(posedge beat_skid_clk) begin
    for (int i = 0; i < 16; i++) begin
      beat_skid_depth[i] <= dep_data[32 * i +: 24];
    end
    beat_skid_last <= dep_last;
    beat_skid_owner <= head_owner;
  end

  always_ff @(posedge beat_head_clk) begin
    for (int i = 0; i < 16; i++) begin
      beat_depth[i] <= beat_skid_valid ? beat_skid_depth[i] : dep_data[32 * i +: 24];
    end
    beat_last <= beat_skid_valid ? beat_skid_last : dep_last;
    beat_owner <= beat_skid_valid ? beat_skid_owner : head_owner;
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_data[32 * i +: 24] = beat_depth[i];
      beat_data[32 * i + 24 +: 8] = 8'd0;
    end
  end

  // The checks of state alone wait for a transfer, so that a random start before the reset
  // has acted does not trip them.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(owner_push & !owner_pop & owner_full));
      assert (!(owner_pop & owner_empty));
      assert (!(ann_accept & owner_full));
      assert (!(ann_accept & ann_skid_valid & !ann_head_free));
      assert (!(beat_accept & beat_skid_valid & !beat_head_free));
      assert (!(ann_accept & ann_skid_valid & !ann_valid));
      assert (!(beat_accept & beat_skid_valid & !beat_valid));
    end
  end

endmodule
