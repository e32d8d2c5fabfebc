// Merges the verdicts of each record into its survive mask and sends the records out in order.
//
// The output buffer (out_*, alloc_*) is clocked by free_clk, the ungated core clock, so
// that the allocator can take a record in any cycle. The rest runs on clk, the gated
// clock of the cull path.
module cull_retire #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                free_clk,
  input  logic                rst_n,

  // TOKEN FROM THE WALKER (C2)
  input  logic                tok_valid,
  input  logic                tok_last,
  input  logic                tok_full,
  input  logic                tok_direct,
  input  logic [2:0]          tok_ox,
  input  logic [2:0]          tok_oy,
  input  logic [2:0]          tok_w,
  input  logic [2:0]          tok_h,
  input  logic [LANES-1:0]    tok_sent,
  input  logic [LANES-1:0]    tok_untested,
  output logic                retire_room,

  // VERDICTS (C8)
  input  logic [LANES-1:0]    slot_cull,

  // QUEUE COPY 1
  output logic                ret_take,
  input  logic [127:0]        ret_data,
  input  logic                queue_busy,

  // ALLOCATION PORT
  output logic                alloc_valid,
  input  logic                alloc_ready,
  output logic [191:0]        alloc_data,

  output logic                ev_record,
  output logic                st_empty,
  output logic                busy
);

  // TOKEN DELAY, C3 TO C8
  // Six stages carry the token to the cycle in which the crossbar returns its verdicts.
  typedef struct packed {
    logic              last;
    logic              full;
    logic              direct;
    logic [2:0]        ox;
    logic [2:0]        oy;
    logic [2:0]        w;
    logic [2:0]        h;
    logic [LANES-1:0]  sent;
    logic [LANES-1:0]  untested;
  } token_t;

  logic [5:0]   pipe_valid;
  token_t [5:0] pipe;
  logic         merge_valid;
  token_t       merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[4:0], tok_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe <= {pipe[4:0], {tok_last, tok_full, tok_direct, tok_ox, tok_oy, tok_w, tok_h,
                         tok_sent, tok_untested}};
  end

  assign merge_valid = pipe_valid[5];
  assign merge = pipe[5];

  // MASK MERGE (C8)
  // Slot k of a window is tile (ox + 2 * (k % 2), oy + k / 2). A direct record survives
  // on every own tile of its box, a full one on every bit.
  logic [LANES-1:0] survive;
  logic [63:0]      window_mask;
  logic [7:0]       own_cols;
  logic [7:0]       box_rows;
  logic [63:0]      direct_mask;
  logic [63:0]      contrib;
  logic [63:0]      acc;
  logic             acc_fresh;
  logic [63:0]      mask;

  assign survive = merge.untested | (merge.sent & ~slot_cull);

  always_comb begin
    window_mask = '0;
    for (int k = 0; k < LANES; k++) begin
      window_mask[{3'(merge.oy + 3'(k / 2)), 3'(merge.ox + 3'(2 * (k % 2)))}] = survive[k];
    end
    for (int x = 0; x < 8; x++) begin
      own_cols[x] = (3'(x) <= merge.w) & (1'(x) == merge.ox[0]);
    end
    for (int y = 0; y < 8; y++) begin
      box_rows[y] = 3'(y) <= merge.h;
    end
    for (int y = 0; y < 8; y++) begin
      direct_mask[8 * y +: 8] = box_rows[y] ? own_cols : 8'd0;
    end
  end

  assign contrib = {64{merge.full}} | (merge.direct ? direct_mask : '0) | window_mask;
  assign mask = (acc_fresh ? '0 : acc) | contrib;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_fresh <= 1'b1;
    end else if (merge_valid) begin
      acc_fresh <= merge.last;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      acc <= mask;
    end
  end

  // MASK BUFFER
  // A record's mask is written when its last token is merged. The record is read from
  // queue copy 1 in the same or a later cycle (ret_take) and joined with its mask in the
  // next one. The walker holds back while eight records are past it and not yet joined,
  // which the eight entries always hold.
  logic [7:0][63:0] mask_buf;
  logic [2:0]       mask_wp;
  logic [2:0]       mask_rp;
  logic [3:0]       mask_count;     // masks written and not yet read
  logic             done;
  logic             join_valid;
  logic [3:0]       flight;         // records past the walker and not yet joined
  logic [3:0]       flight_next;

  assign done = merge_valid & merge.last;
  assign ret_take = (mask_count != 4'd0 | done) & (2'(out_count) + 2'(join_valid) < 2'd3);

  always_ff @(posedge clk) begin
    if (done) begin
      mask_buf[mask_wp] <= mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_wp <= '0;
      mask_rp <= '0;
      mask_count <= '0;
      join_valid <= 1'b0;
      flight <= '0;
      retire_room <= 1'b0;
    end else begin
      mask_wp <= mask_wp + 3'(done);
      mask_rp <= mask_rp + 3'(ret_take);
      mask_count <= mask_count + 4'(done) - 4'(ret_take);
      join_valid <= ret_take;
      flight <= flight_next;
      retire_room <= flight_next != 4'd8;
    end
  end

  assign flight_next = flight + 4'(tok_valid & tok_last) - 4'(join_valid);

  // OUTPUT REGISTER AND SKID BUFFER
  // alloc_valid and alloc_data come straight from the output register. Two skid entries
  // behind it let a record be read every cycle while the one before it waits and another
  // is being joined. alloc_ready only enables the output register and moves the skid head.
  logic               out_valid;
  logic [191:0]       out_data;
  logic [1:0]         skid_valid;
  logic [1:0][191:0]  skid_data;
  logic               skid_head;
  logic               skid_tail;
  logic [1:0]         out_count;
  logic               send;
  logic               load;
  logic               from_skid;
  logic               to_skid;
  logic [191:0]       join_data;

  assign join_data = {mask_buf[mask_rp - 3'd1], ret_data};
  assign send = out_valid & alloc_ready;
  assign load = ~out_valid | alloc_ready;
  assign from_skid = load & (|skid_valid);
  assign to_skid = join_valid & ~(load & ~(|skid_valid));
  assign skid_tail = skid_head ^ skid_valid[0] ^ skid_valid[1];
  assign out_count = 2'(out_valid) + 2'(skid_valid[0]) + 2'(skid_valid[1]);
  assign alloc_valid = out_valid;
  assign alloc_data = out_data;

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= '0;
      skid_head <= 1'b0;
      ev_record <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= (|skid_valid) | join_valid;
      end
      if (from_skid) begin
        skid_valid[skid_head] <= 1'b0;
        skid_head <= ~skid_head;
      end
      if (to_skid) begin
        skid_valid[skid_tail] <= 1'b1;
      end
      ev_record <= send;
    end
  end

  // The data register loads only with a record, so that its leaf gate stays closed while the
  // output is empty. alloc_data is read only with alloc_valid.
  always_ff @(posedge free_clk) begin
    if (load & ((|skid_valid) | join_valid)) begin
      out_data <= (|skid_valid) ? skid_data[skid_head] : join_data;
    end
  end

  always_ff @(posedge free_clk) begin
    if (to_skid) begin
      skid_data[skid_tail] <= join_data;
    end
  end

  assign st_empty = ~queue_busy & ~join_valid & ~alloc_valid;
  assign busy = |pipe_valid | mask_count != 4'd0 | join_valid;

endmodule
