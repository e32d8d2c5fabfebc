// Reload ports, announce tracker and beat framing.
module rld_ingest (
  input  logic              clk,            // free clock: ports, counts, framing
  input  logic              gated_clk,      // reload root gate: tracker
  input  logic              rst_n,
  input  logic              ports_ready,

  input  logic              dep_ann_valid,
  output logic              dep_ann_ready,
  input  logic [12:0]       dep_ann_tile,
  input  logic [3:0]        dep_ann_epoch,
  input  logic [2:0]        dep_ann_func,

  input  logic              dep_valid,
  output logic              dep_ready,
  input  logic [15:0][23:0] dep_depth,
  input  logic              dep_last,

  input  logic [3:0]        cur_epoch,
  input  logic              retire,         // the writer takes the oldest reload
  input  logic              finish,         // a reload is written or discarded
  output logic              beat_valid,
  output logic [5:0]        beat_index,
  output logic [15:0][23:0] beat_depth,

  output logic [15:0]       track_valid,
  output logic [15:0][12:0] track_tile,
  output logic [12:0]       head_tile,
  output logic [3:0]        head_epoch,
  output logic [2:0]        head_func,
  output logic              head_stale,

  output logic [4:0]        reloads,
  output logic              err_last,
  output logic              busy
);

  // HANDSHAKE
  // The readies are flops, which take ports_ready a cycle late, gated by the synchronized
  // reset. The reset drops them an edge before the port registers and the counts take it, so
  // that no transfer is taken at the edge at which the logic behind the port is reset.
  // The announce port stays open once it has opened after the reset, also while ENABLE is
  // cleared, so that an announce that a sender has already taken in is tracked at once.
  logic ann_ready_q;
  logic beat_ready_q;
  logic ann_take;
  logic beat_take;
  logic tile_end;
  logic ann_opened;
  logic ann_open;

  assign dep_ann_ready = ann_ready_q & rst_n;
  assign dep_ready = beat_ready_q & rst_n;
  assign ann_take = dep_ann_valid & dep_ann_ready;
  assign beat_take = dep_valid & dep_ready;
  assign tile_end = beat_take & (beat_index == 6'd62);
  assign ann_open = ports_ready | ann_opened;

  // IN-FLIGHT COUNTS
  // Reloads counts every announce from acceptance until its tile is written or
  // discarded, the port register included, so the tracker always has room for the
  // register's entry. The handshake inputs arrive late, so they only select between
  // values made from registers.
  logic [4:0] waiting;                      // reloads whose beats are not all taken
  logic [4:0] reloads_up;
  logic [4:0] reloads_keep;
  logic [4:0] waiting_up;
  logic [4:0] waiting_down;

  assign reloads_up = reloads + 5'd1 - {4'd0, finish};
  assign reloads_keep = reloads - {4'd0, finish};
  assign waiting_up = waiting + 5'd1;
  assign waiting_down = waiting - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reloads <= 5'd0;
      waiting <= 5'd0;
      ann_opened <= 1'b0;
      ann_ready_q <= 1'b0;
      beat_ready_q <= 1'b0;
    end else begin
      ann_opened <= ann_open;
      if (ann_take) begin
        reloads <= reloads_up;
        ann_ready_q <= ann_open & !reloads_up[4];
      end else begin
        reloads <= reloads_keep;
        ann_ready_q <= ann_open & !reloads_keep[4];
      end
      if (ann_take & !tile_end) begin
        waiting <= waiting_up;
      end else if (!ann_take & tile_end) begin
        waiting <= waiting_down;
      end
      if (tile_end) begin
        beat_ready_q <= ports_ready & (ann_take | (waiting_down != 5'd0));
      end else begin
        beat_ready_q <= ports_ready & (ann_take | (waiting != 5'd0));
      end
    end
  end

  // PORT REGISTERS
  // The data registers load whenever the port is ready, so that the valid inputs reach
  // only a few flops.
  logic        ann_valid;
  logic [12:0] ann_tile;
  logic [3:0]  ann_epoch;
  logic [2:0]  ann_func;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ann_valid <= 1'b0;
      beat_valid <= 1'b0;
      beat_index <= 6'd63;
      err_last <= 1'b0;
    end else begin
      ann_valid <= ann_take;
      beat_valid <= beat_take;
      if (beat_take) begin
        beat_index <= beat_index + 6'd1;
      end
      err_last <= beat_take & (dep_last != (beat_index == 6'd62));
    end
  end

  always_ff @(posedge clk) begin
    if (ann_ready_q) begin
      ann_tile <= dep_ann_tile;
      ann_epoch <= dep_ann_epoch;
      ann_func <= dep_ann_func;
    end
    if (beat_ready_q) begin
      beat_depth <= dep_depth;
    end
  end

  // TRACKER
  // The head pointer is one-hot, because it selects the oldest entry for the writer
  // from sixteen.
  logic [3:0]       tail;
  logic [15:0]      head;
  logic [15:0][3:0] track_epoch;
  logic [15:0][2:0] track_func;
  logic [15:0]      track_stale;
  logic [3:0]       stale_epoch;

  logic [15:0] track_set;
  logic [15:0] track_clear;

  assign track_set = {15'd0, ann_valid} << tail;
  assign track_clear = retire ? head : 16'd0;

  // STALE MARKS
  // A reload whose epoch has been the current epoch plus 2 at any time since its announce
  // can only be a late one, and the pass of that EPOCH may already have cleared its byte.
  // The mark stays with the entry however many EPOCHs follow, so the writer discards it.
  // The marks run on the free clock, because the reload gate is off while a reload waits
  // for its beats and EPOCHs go on.
  assign stale_epoch = cur_epoch + 4'd2;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (track_set[i]) begin
        track_stale[i] <= ann_epoch == stale_epoch;
      end else if (track_epoch[i] == stale_epoch) begin
        track_stale[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      head <= 16'd1;
      tail <= 4'd0;
      track_valid <= 16'd0;
    end else begin
      track_valid <= (track_valid | track_set) & ~track_clear;
      if (ann_valid) begin
        tail <= tail + 4'd1;
      end
      if (retire) begin
        head <= {head[14:0], head[15]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ann_valid) begin
      track_tile[tail] <= ann_tile;
      track_epoch[tail] <= ann_epoch;
      track_func[tail] <= ann_func;
    end
  end

  always_comb begin
    head_tile = 13'd0;
    head_epoch = 4'd0;
    head_func = 3'd0;
    head_stale = 1'b0;
    for (int i = 0; i < 16; i++) begin
      head_tile = head_tile | ({13{head[i]}} & track_tile[i]);
      head_epoch = head_epoch | ({4{head[i]}} & track_epoch[i]);
      head_func = head_func | ({3{head[i]}} & track_func[i]);
      head_stale = head_stale | (head[i] & track_stale[i]);
    end
  end

  assign busy = ann_valid | beat_valid;

endmodule
