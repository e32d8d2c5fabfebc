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

  // READIES
  // Each ready is a flop gated by the synchronized reset, which drops it an edge before the
  // stages take the reset, so that no transfer is taken at the edge at which they are reset.
  logic ann_ready_q;
  logic beat_ready_q;
  logic ann_room;                           // both units have room after the edge

  assign dep_ann_ready = ann_ready_q & rst_n;
  assign dep_ready = beat_ready_q & rst_n;

  // CAPTURE REGISTERS
  // The port's inputs reach only these flops, which load on every edge of the free-running
  // clock, so that they can stand by the pins without a gate ahead of them. Only the depth of
  // each sample is kept. The units do not read stencil, so its bits reach them as 0.
  logic              ann_capture_valid;
  logic [12:0]       ann_capture_tile;
  logic [3:0]        ann_capture_epoch;
  logic [2:0]        ann_capture_func;
  logic              beat_capture_valid;
  logic [15:0][23:0] beat_capture_depth;
  logic              beat_capture_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ann_capture_valid <= 1'b0;
      beat_capture_valid <= 1'b0;
    end else begin
      ann_capture_valid <= dep_ann_valid & dep_ann_ready;
      beat_capture_valid <= dep_valid & dep_ready;
    end
  end

  always_ff @(posedge clk) begin
    ann_capture_tile <= dep_ann_tile;
    ann_capture_epoch <= dep_ann_epoch;
    ann_capture_func <= dep_ann_func;
    for (int i = 0; i < 16; i++) begin
      beat_capture_depth[i] <= dep_data[32 * i +: 24];
    end
    beat_capture_last <= dep_last;
  end

  // ANNOUNCES
  // An announce is offered to its owner, x[0] of the tile, straight from the capture register,
  // so it reaches its unit a cycle ahead of a record accepted in the same cycle, and the
  // unit's interlock and stale marks see it for every test of its tile by a record accepted up
  // to a cycle before it. The owner always takes it then: a unit's announce port stays open
  // from its first ENABLE until a reset, and the counts below keep room for it.
  logic ann_take;

  assign ann_tile = ann_capture_tile;
  assign ann_epoch = ann_capture_epoch;
  assign ann_func = ann_capture_func;
  assign even_ann_valid = ann_capture_valid & ~ann_capture_tile[0];
  assign odd_ann_valid = ann_capture_valid & ann_capture_tile[0];
  assign ann_take = ann_capture_valid & (ann_capture_tile[0] ? odd_ann_ready : even_ann_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ann_ready_q <= 1'b0;
    end else begin
      ann_ready_q <= even_ann_ready & odd_ann_ready & ann_room;
    end
  end

  // OWNER FIFO
  // One entry for every announce that has left the capture register and whose 64th beat has
  // not left the beat capture register. The reload counts below allow each unit at most 16
  // announces from the capture register until the unit has taken the 64th beat, which covers
  // every entry, so 32 entries suffice. The head is kept in a register of its own, and the
  // fill is told by the indexes and an empty flag.
  localparam int OWNER_DEPTH = 32;

  logic [OWNER_DEPTH-1:0] owner_entry;
  logic [4:0]  write_index;
  logic [4:0]  next_index;                  // the entry behind the head
  logic [4:0]  write_step;
  logic [4:0]  next_step;
  logic        owner_push;
  logic        owner_pop;
  logic        owner_empty;
  logic        owner_single;
  logic        owner_full;
  logic        head_owner;
  logic        next_owner;
  logic        owner_after;                 // the head's owner after this edge
  logic        filled_after;                // the FIFO holds a tile after this edge

  assign write_step = write_index + 5'd1;
  assign next_step = next_index + 5'd1;
  assign owner_push = ann_capture_valid;
  assign owner_single = ~owner_empty & (write_index == next_index);
  assign owner_full = ~owner_empty & (write_step == next_index);
  assign next_owner = owner_entry[next_index];
  assign owner_after = owner_pop ? (owner_single ? ann_capture_tile[0] : next_owner)
                                 : (owner_empty ? ann_capture_tile[0] : head_owner);
  assign filled_after = owner_push | (owner_pop ? ~owner_single : ~owner_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 5'd0;
      next_index <= 5'd1;
      owner_empty <= 1'b1;
    end else begin
      if (owner_push) begin
        write_index <= write_step;
      end
      if (owner_pop) begin
        next_index <= next_step;
      end
      owner_empty <= ~filled_after;
    end
  end

  always_ff @(posedge clk) begin
    if (owner_push) begin
      owner_entry[write_index] <= ann_capture_tile[0];
    end
  end

  always_ff @(posedge clk) begin
    head_owner <= owner_after;
  end

  // BEAT STAGE
  // Beats are counted as they leave the capture register, as the unit counts them, and each
  // takes the owner at the FIFO's head then. dep_last is passed on and does not end a tile.
  // The head entry is offered only to its owner, and two skid entries hold the beats behind
  // it, each with the owner it was taken for.
  logic       beat_valid;
  logic       beat_owner;
  logic       beat_take;
  logic       beat_head_free;
  logic       beat_head_load;
  logic [1:0] beat_skid_count;
  logic [1:0] beat_skid_next;
  logic       beat_skid_any;
  logic       beat_skid_read;               // the older skid entry
  logic       beat_skid_write;
  logic       beat_skid_push;
  logic       beat_skid_pop;
  logic [5:0] beat_count;
  logic [5:0] count_after;

  assign owner_pop = beat_capture_valid & (beat_count == 6'd63);
  assign count_after = beat_count + {5'd0, beat_capture_valid};
  assign beat_take = beat_valid & (beat_owner ? odd_beat_ready : even_beat_ready);
  assign beat_head_free = ~beat_valid | beat_take;
  assign beat_skid_any = beat_skid_count != 2'd0;
  assign beat_skid_write = beat_skid_read ^ beat_skid_count[0];
  assign beat_head_load = beat_head_free & (beat_skid_any | beat_capture_valid);
  assign beat_skid_push = beat_capture_valid & (beat_skid_any | ~beat_head_free);
  assign beat_skid_pop = beat_head_free & beat_skid_any;
  assign beat_skid_next = beat_skid_count + {1'b0, beat_skid_push} - {1'b0, beat_skid_pop};
  assign even_beat_valid = beat_valid & ~beat_owner;
  assign odd_beat_valid = beat_valid & beat_owner;

  // dep_ready is set when the tile of the next beat is in the FIFO after this edge and its
  // unit was ready in this cycle. dep_valid does not reach the ready, so while the ready is
  // high the port may have taken a beat at this edge. If that beat would be the 64th, the
  // next one may be the same tile's 64th or the next tile's first, so the next tile must be
  // known and both units ready. A cycle without the ready settles which, so a unit that is not
  // ready costs a cycle there and no more.
  logic owner_ready;
  logic next_known;
  logic tile_may_end;
  logic room;

  assign owner_ready = owner_after ? odd_beat_ready : even_beat_ready;
  assign next_known = ~owner_empty & (~owner_single | owner_push);
  assign tile_may_end = dep_ready & (count_after == 6'd63);
  assign room = dep_ready ? (beat_skid_next == 2'd0) : (beat_skid_next != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_skid_count <= 2'd0;
      beat_skid_read <= 1'b0;
      beat_count <= 6'd0;
      beat_ready_q <= 1'b0;
    end else begin
      beat_valid <= ~beat_head_free | beat_skid_any | beat_capture_valid;
      beat_skid_count <= beat_skid_next;
      beat_skid_read <= beat_skid_read ^ beat_skid_pop;
      beat_count <= count_after;
      if (tile_may_end) begin
        beat_ready_q <= room & next_known & even_beat_ready & odd_beat_ready;
      end else begin
        beat_ready_q <= room & filled_after & owner_ready;
      end
    end
  end

  // The head and each skid entry have explicit gates that open only on a load, since
  // synthesis gives no clock gate to an enable made from the units' readies.
  logic              beat_head_clk;
  logic [1:0]        beat_skid_clk;
  logic [1:0]        beat_skid_load;
  logic [15:0][23:0] beat_depth;
  logic              beat_end;              // the tile's 64th beat
  logic [15:0][23:0] beat_skid_depth_0;
  logic              beat_skid_last_0;
  logic              beat_skid_owner_0;
  logic              beat_skid_end_0;
  logic [15:0][23:0] beat_skid_depth_1;
  logic              beat_skid_last_1;
  logic              beat_skid_owner_1;
  logic              beat_skid_end_1;
  logic [15:0][23:0] beat_skid_depth;
  logic              beat_skid_last;
  logic              beat_skid_owner;
  logic              beat_skid_end;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_head_load),
    .test_enable (scan_en),
    .gated_clk   (beat_head_clk)
  );

  assign beat_skid_load[0] = beat_skid_push & ~beat_skid_write;
  assign beat_skid_load[1] = beat_skid_push & beat_skid_write;

  clock_gate u_beat_skid_gate_0 (
    .clk         (clk),
    .enable      (beat_skid_load[0]),
    .test_enable (scan_en),
    .gated_clk   (beat_skid_clk[0])
  );

  clock_gate u_beat_skid_gate_1 (
    .clk         (clk),
    .enable      (beat_skid_load[1]),
    .test_enable (scan_en),
    .gated_clk   (beat_skid_clk[1])
  );

  always_ff @(posedge beat_skid_clk[0]) begin
    beat_skid_depth_0 <= beat_capture_depth;
    beat_skid_last_0 <= beat_capture_last;
    beat_skid_owner_0 <= head_owner;
    beat_skid_end_0 <= owner_pop;
  end

  always_ff @(posedge beat_skid_clk[1]) begin
    beat_skid_depth_1 <= beat_capture_depth;
    beat_skid_last_1 <= beat_capture_last;
    beat_skid_owner_1 <= head_owner;
    beat_skid_end_1 <= owner_pop;
  end

  assign beat_skid_depth = beat_skid_read ? beat_skid_depth_1 : beat_skid_depth_0;
  assign beat_skid_last = beat_skid_read ? beat_skid_last_1 : beat_skid_last_0;
  assign beat_skid_owner = beat_skid_read ? beat_skid_owner_1 : beat_skid_owner_0;
  assign beat_skid_end = beat_skid_read ? beat_skid_end_1 : beat_skid_end_0;

  always_ff @(posedge beat_head_clk) begin
    beat_depth <= beat_skid_any ? beat_skid_depth : beat_capture_depth;
    beat_last <= beat_skid_any ? beat_skid_last : beat_capture_last;
    beat_owner <= beat_skid_any ? beat_skid_owner : head_owner;
    beat_end <= beat_skid_any ? beat_skid_end : owner_pop;
  end

  // RELOAD COUNTS
  // Each unit's reloads are counted from the capture register until the unit has taken the
  // tile's 64th beat, and for FINISH_CYCLES after that, since the unit writes or discards a
  // reload at most 16 cycles after its last beat and frees its tracker entry at the next edge.
  // The count is therefore never below the unit's own. An announce may be accepted at this
  // edge, while the ready is high, before it is counted, so the ready is set only when each
  // unit has room for that one and one more. A unit's 64th beats are 64 takes apart, so one
  // timer a unit covers the tail.
  localparam int FINISH_CYCLES = 17;

  logic [1:0]      end_take;                // a unit takes a 64th beat
  logic [1:0]      ann_counted;             // an announce for the unit in the capture register
  logic [1:0][4:0] pending;
  logic [1:0][4:0] pending_next;
  logic [1:0][4:0] finish_timer;
  logic [1:0][4:0] counted_next;
  logic [1:0]      room_each;

  assign end_take[0] = beat_take & beat_end & ~beat_owner;
  assign end_take[1] = beat_take & beat_end & beat_owner;
  assign ann_counted[0] = ann_capture_valid & ~ann_capture_tile[0];
  assign ann_counted[1] = ann_capture_valid & ann_capture_tile[0];

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      pending_next[u] = pending[u] + {4'd0, ann_counted[u]} - {4'd0, end_take[u]};
      counted_next[u] = pending_next[u] + {4'd0, end_take[u] | (finish_timer[u] > 5'd1)};
      room_each[u] = dep_ann_ready ? (counted_next[u] <= 5'd14) : (counted_next[u] <= 5'd15);
    end
  end

  assign ann_room = &room_each;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      finish_timer <= '0;
    end else begin
      pending <= pending_next;
      for (int u = 0; u < 2; u++) begin
        if (end_take[u]) begin
          finish_timer[u] <= 5'(FINISH_CYCLES);
        end else if (finish_timer[u] != 5'd0) begin
          finish_timer[u] <= finish_timer[u] - 5'd1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_data[32 * i +: 24] = beat_depth[i];
      beat_data[32 * i + 24 +: 8] = 8'd0;
    end
  end

  // The checks wait until the synchronized reset has been seen asserted, so that a random start
  // before the reset has acted does not trip them. The flag starts from its declaration, since
  // the random starts include all ones.
  logic reset_seen = 1'b0;                  // simulation only

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(owner_push & !owner_pop & owner_full));
      assert (!(beat_capture_valid & owner_empty));
      assert (!(ann_capture_valid & !ann_take));
      assert (!(beat_skid_push & !beat_skid_pop & (beat_skid_count == 2'd2)));
      assert (!(beat_capture_valid & beat_skid_any & !beat_valid));
      for (int u = 0; u < 2; u++) begin
        assert (pending[u] <= 5'd16);
        assert (!(end_take[u] & (finish_timer[u] != 5'd0)));
      end
    end
  end

endmodule
