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

  // HANDSHAKE
  // prim_ready is a register that sees the units' readies a cycle late, so the pair can
  // accept one record in the cycle in which a unit stops. The skid entry holds that record.
  // The head entry drives both units, and a unit that has taken it waits for the other.
  logic accept;
  logic even_take;
  logic odd_take;
  logic head_free;
  logic head_load;
  logic skid_valid;
  logic skid_load;
  logic skid_next;

  assign accept = prim_valid & prim_ready;
  assign even_take = even_valid & even_ready;
  assign odd_take = odd_valid & odd_ready;
  assign head_free = (~even_valid | even_take) & (~odd_valid | odd_take);
  assign head_load = head_free & (skid_valid | accept);
  assign skid_load = accept & (skid_valid | ~head_free);
  assign skid_next = skid_valid ? (~head_free | accept) : (accept & ~head_free);

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
      skid_valid <= 1'b0;
      prim_ready <= 1'b0;
    end else begin
      even_valid <= head_load | (even_valid & ~even_take);
      odd_valid <= head_load | (odd_valid & ~odd_take);
      skid_valid <= skid_next;
      prim_ready <= ~skid_next & even_ready & odd_ready;
    end
  end

  // RECORD REGISTERS
  // Synthesis gives no clock gate to an enable made from the units' outputs, so both
  // registers have explicit gates that open only on a load.
  logic         head_clk;
  logic         skid_clk;
  logic [127:0] skid_record;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    record <= skid_valid ? skid_record : prim_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_record <= prim_data;
  end

  // The order check waits for a transfer, so that a random start before the reset has acted
  // does not trip it.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept & skid_valid & !head_free));
      assert (!(accept & skid_valid & !even_valid & !odd_valid));
    end
  end

endmodule
