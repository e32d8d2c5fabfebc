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
  // prim_ready is combinational from the units' registered readies. A record is accepted
  // only while both units are ready, so a flag that is still set is taken in that cycle and
  // one stage carries one record a cycle.
  logic accept;
  logic even_take;
  logic odd_take;

  assign prim_ready = even_ready & odd_ready;
  assign accept = prim_valid & prim_ready;
  assign even_take = even_valid & even_ready;
  assign odd_take = odd_valid & odd_ready;

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
    end else begin
      even_valid <= accept | (even_valid & ~even_take);
      odd_valid <= accept | (odd_valid & ~odd_take);
    end
  end

  // RECORD REGISTER
  // Synthesis gives no clock gate to an enable made from the units' outputs, so the register
  // has an explicit gate that opens only on acceptance.
  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= prim_data;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!accept | ((!even_valid | even_take) & (!odd_valid | odd_take)));
    end
  end

endmodule
