// Primitive broadcast stage that hands every accepted record to both units.
module pair_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PRIMITIVE PORT
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [127:0] prim_data,

  // UNITS
  output logic         even_valid,
  input  logic         even_ready,
  output logic         odd_valid,
  input  logic         odd_ready,
  output logic [127:0] record
);

  // CAPTURE REGISTER
  // The port's inputs reach only these flops, which load on every edge of the free-running
  // clock, so that they can stand by the pins without a gate ahead of them.
  logic         capture_valid;
  logic [127:0] capture_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= prim_valid & prim_ready;
    end
  end

  always_ff @(posedge clk) begin
    capture_record <= prim_data;
  end

  // HANDSHAKE
  // prim_ready is a register that sees the units' readies a cycle late, and a record accepted
  // at the port reaches the stage a cycle after that, so two records can be on their way when
  // a unit stops. The head entry drives both units, a unit that has taken it waits for the
  // other, and two skid entries hold the records behind it. prim_ready is set only when the
  // stage holds at most two records after the edge, counting one that the port may have
  // accepted at that edge, since prim_valid does not reach the ready.
  logic       even_take;
  logic       odd_take;
  logic       head_free;
  logic       head_load;
  logic [1:0] skid_count;
  logic [1:0] skid_next;
  logic       skid_any;
  logic       skid_read;                    // the older skid entry
  logic       skid_write;
  logic       skid_push;
  logic       skid_pop;
  logic       ready_q;

  // The ready is a flop gated by the synchronized reset, which drops it an edge before the
  // stage takes the reset, so that no record is taken at the edge at which it is reset.
  assign prim_ready = ready_q & rst_n;
  assign even_take = even_valid & even_ready;
  assign odd_take = odd_valid & odd_ready;
  assign head_free = (~even_valid | even_take) & (~odd_valid | odd_take);
  assign skid_any = skid_count != 2'd0;
  assign skid_write = skid_read ^ skid_count[0];
  assign head_load = head_free & (skid_any | capture_valid);
  assign skid_push = capture_valid & (skid_any | ~head_free);
  assign skid_pop = head_free & skid_any;
  assign skid_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      even_valid <= head_load | (even_valid & ~even_take);
      odd_valid <= head_load | (odd_valid & ~odd_take);
      skid_count <= skid_next;
      skid_read <= skid_read ^ skid_pop;
      ready_q <= even_ready & odd_ready & (prim_ready ? (skid_next == 2'd0) : (skid_next != 2'd2));
    end
  end

  // RECORD REGISTERS
  // Synthesis gives no clock gate to an enable made from the units' outputs, so the head and
  // each skid entry have explicit gates that open only on a load.
  logic         head_clk;
  logic [1:0]   skid_clk;
  logic [1:0]   skid_load;
  logic [127:0] skid_record_0;
  logic [127:0] skid_record_1;
  logic [127:0] skid_record;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  assign skid_load[0] = skid_push & ~skid_write;
  assign skid_load[1] = skid_push & skid_write;

  clock_gate u_skid_gate_0 (
    .clk         (clk),
    .enable      (skid_load[0]),
    .test_enable (scan_en),
    .gated_clk   (skid_clk[0])
  );

  clock_gate u_skid_gate_1 (
    .clk         (clk),
    .enable      (skid_load[1]),
    .test_enable (scan_en),
    .gated_clk   (skid_clk[1])
  );

  assign skid_record = skid_read ? skid_record_1 : skid_record_0;

  always_ff @(posedge head_clk) begin
    record <= skid_any ? skid_record : capture_record;
  end

  always_ff @(posedge skid_clk[0]) begin
    skid_record_0 <= capture_record;
  end

  always_ff @(posedge skid_clk[1]) begin
    skid_record_1 <= capture_record;
  end

  // The order check waits for a transfer, and for the synchronized reset to have been seen
  // asserted, so that a random start before the reset has acted does not trip it. The flag
  // starts from its declaration, since the random starts include all ones.
  logic reset_seen = 1'b0;                  // simulation only

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(skid_push & !skid_pop & (skid_count == 2'd2)));
      assert (!(capture_valid & skid_any & !even_valid & !odd_valid));
    end
  end

endmodule
