// Join of the two units' allocation records into one record with both masks.
module pair_join (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // UNITS
  input  logic         even_valid,
  output logic         even_ready,
  input  logic [191:0] even_data,
  input  logic         odd_valid,
  output logic         odd_ready,
  input  logic [191:0] odd_data,

  // ALLOCATION PORT
  output logic         alloc_valid,
  input  logic         alloc_ready,
  output logic [191:0] alloc_data
);

  // TAKE
  // room is a register, so that alloc_ready reaches only the output buffer. It is set while
  // the skid entry is empty, so that a record taken now has a place even if alloc_ready
  // stays low.
  logic         room;
  logic         take;
  logic [191:0] joined;

  assign even_ready = odd_valid & room;
  assign odd_ready = even_valid & room;
  assign take = even_valid & odd_valid & room;
  assign joined = {even_data[191:128] | odd_data[191:128], even_data[127:0]};

  // OUTPUT BUFFER
  // An output register and one skid entry. The skid entry keeps one record a cycle flowing
  // with alloc_ready high, since room is decided a cycle ahead.
  logic         out_valid;
  logic [191:0] out_data;
  logic         skid_valid;
  logic [191:0] skid_data;
  logic         load;
  logic         to_skid;
  logic         skid_next;

  assign load = ~out_valid | alloc_ready;
  assign to_skid = take & (skid_valid | ~load);
  assign skid_next = load ? (skid_valid & take) : (skid_valid | take);
  assign alloc_valid = out_valid;
  assign alloc_data = out_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      room <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= skid_valid | take;
      end
      skid_valid <= skid_next;
      room <= ~skid_next;
    end
  end

  // DATA REGISTERS
  // Both have explicit gates, since enables made from the units' outputs get none in
  // synthesis.
  logic out_load;
  logic out_clk;
  logic skid_clk;

  assign out_load = load & (skid_valid | take);

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (to_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : joined;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= joined;
  end

  // The checks wait until the synchronized reset has been seen asserted, so that a random start
  // before the reset has acted does not trip them. The flag starts from its declaration.
  logic reset_seen = 1'b0;                  // simulation only

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!take | (even_data[127:0] == odd_data[127:0]));
      assert (!(take & skid_valid & !load));
    end
  end

endmodule
