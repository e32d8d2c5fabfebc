// Primitive input register and the two-copy record queue.
//
// p_valid, p_data, the ready and held are clocked by free_clk, which must be the
// ungated core clock: a record can arrive in any cycle. Everything else runs on clk, the
// queue's gated clock, which busy keeps running while any record is held.
module prim_queue (
  input  logic          clk,
  input  logic          free_clk,
  input  logic          rst_n,

  input  logic          ports_ready,

  // PRIMITIVE PORT
  input  logic          prim_valid,
  output logic          prim_ready,
  input  logic [127:0]  prim_data,

  // WALKER HEAD
  output logic          head_valid,
  output logic [127:0]  head_data,
  input  logic          head_take,

  // RETIRE READ (data in the next cycle)
  input  logic          ret_take,
  output logic [127:0]  ret_data,

  output logic          busy
);

  // INPUT REGISTER
  logic         accept;
  logic         p_valid;
  logic [127:0] p_data;
  logic [6:0]   held;             // records in the input register and the queue
  logic [6:0]   held_next;
  logic         ready_q;

  // The port's ready falls with the synchronized reset, an edge before the queue takes it, so
  // that no record is taken at the edge at which the queue is reset.
  assign prim_ready = ready_q & rst_n;
  assign accept = prim_valid & prim_ready;
  assign held_next = held + 7'(accept) - 7'(ret_take);

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      ready_q <= 1'b0;
      held <= '0;
    end else begin
      p_valid <= accept;
      ready_q <= ports_ready & ~held_next[6];
      held <= held_next;
    end
  end

  always_ff @(posedge free_clk) begin
    if (accept) begin
      p_data <= prim_data;
    end
  end

  assign busy = held != '0;

  // QUEUE
  // Both copies are written in the cycle after acceptance. Copy 0 feeds the walker,
  // copy 1 the retire stage. An entry is freed when the retire stage reads it.
  logic [5:0] wp;                 // next entry written
  logic [5:0] rkp;                // next entry read for the walker
  logic [5:0] rp;                 // next entry read for retire
  logic       read0;
  logic [63:0] copy0_lo;
  logic [63:0] copy0_hi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wp <= '0;
      rp <= '0;
    end else begin
      wp <= wp + 6'(p_valid);
      rp <= rp + 6'(ret_take);
    end
  end

  rf_64x64 u_copy0_lo (
    .clk  (clk),
    .wen  (p_valid),
    .waddr(wp),
    .wdata(p_data[63:0]),
    .ren  (read0),
    .raddr(rkp),
    .rdata(copy0_lo)
  );

  rf_64x64 u_copy0_hi (
    .clk  (clk),
    .wen  (p_valid),
    .waddr(wp),
    .wdata(p_data[127:64]),
    .ren  (read0),
    .raddr(rkp),
    .rdata(copy0_hi)
  );

  rf_64x64 u_copy1_lo (
    .clk  (clk),
    .wen  (p_valid),
    .waddr(wp),
    .wdata(p_data[63:0]),
    .ren  (ret_take),
    .raddr(rp),
    .rdata(ret_data[63:0])
  );

  rf_64x64 u_copy1_hi (
    .clk  (clk),
    .wen  (p_valid),
    .waddr(wp),
    .wdata(p_data[127:64]),
    .ren  (ret_take),
    .raddr(rp),
    .rdata(ret_data[127:64])
  );

  // WALKER READ AHEAD
  // Up to two records read for the walker wait in the look-ahead buffer. Entry rkp is
  // read from copy 0, or taken from the input register when that holds it: a read of the
  // entry being written would return old data.
  logic         caught_up;      // every written entry has been read for the walker
  logic         unread;
  logic         catch_p;
  logic         room;
  logic         fetch;
  logic         capture;
  logic         rd_valid;
  logic         rd_captured;
  logic [127:0] cap_data;
  logic [127:0] rd_data;
  logic         bypass;
  logic [1:0][127:0] ahead;
  logic         ahead_head;
  logic [1:0]   ahead_count;
  logic         push;
  logic         pop;

  assign unread = ~caught_up;
  assign catch_p = p_valid & ~unread;
  assign room = ahead_count == 2'd0 | (ahead_count == 2'd1 & ~rd_valid);
  assign fetch = room & (unread | catch_p);
  assign read0 = fetch & unread;
  assign capture = fetch & ~unread;

  // The walker takes the input register directly when it has taken every earlier
  // record. The capture made in the same cycle is then dropped.
  assign bypass = ahead_count == 2'd0 & ~rd_valid & catch_p;
  assign rd_data = rd_captured ? cap_data : {copy0_hi, copy0_lo};

  assign head_valid = ahead_count != 2'd0 | rd_valid | bypass;
  assign head_data = ahead_count != 2'd0 ? ahead[ahead_head] : rd_valid ? rd_data : p_data;

  assign pop = head_take & ahead_count != 2'd0;
  assign push = rd_valid & (ahead_count != 2'd0 | ~head_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rkp <= '0;
      caught_up <= 1'b1;
      rd_valid <= 1'b0;
      ahead_head <= 1'b0;
      ahead_count <= '0;
    end else begin
      rkp <= rkp + 6'(fetch);
      caught_up <= rkp + 6'(fetch) == wp + 6'(p_valid);
      rd_valid <= fetch & ~(bypass & head_take);
      ahead_head <= ahead_head ^ pop;
      ahead_count <= ahead_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    rd_captured <= capture;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      cap_data <= p_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      ahead[ahead_head ^ ahead_count[0]] <= rd_data;
    end
  end

endmodule
