`timescale 1ns/1ps

module scan_shift_tb;

  // Shift runs both clocks at 100 MHz, in phase, so that every chain moves on the same edge.
  localparam real PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 40;
  localparam int PATTERN_MAX = 8192;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  logic [15:0] pattern [0:PATTERN_MAX-1];
  string pattern_file;
  int length;

  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
    hclk = ~hclk;
  end

  // Functional inputs rest at 0. The level's top module comes from the check's settings.
  `HARNESS_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .dep_ann_valid (1'b0),
    .dep_ann_ready (),
    .dep_ann_tile  (13'd0),
    .dep_ann_epoch (4'd0),
    .dep_ann_func  (3'd0),
    .dep_valid     (1'b0),
    .dep_ready     (),
    .dep_data      (512'd0),
    .dep_last      (1'b0),
    .prim_valid    (1'b0),
    .prim_ready    (),
    .prim_data     (128'd0),
    .alloc_valid   (),
    .alloc_ready   (1'b0),
    .alloc_data    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Each line printed at a falling edge is the chain outputs after that many shift edges.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("length=%d", length)) begin
      $display("SHIFT ERROR missing +pattern or +length");
      $finish;
    end
    if (length > PATTERN_MAX) begin
      $display("SHIFT ERROR pattern of %0d cycles is longer than %0d", length, PATTERN_MAX);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, length - 1);

    // RESET
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    hresetn = 1;
    repeat (8) @(negedge clk);

    // SHIFT
    scan_en = 1;
    repeat (2) @(negedge clk);
    for (int t = 0; t < length; t++) begin
      @(negedge clk);
      $display("SHIFT %0d %b", t, scan_out);
      scan_in = pattern[t];
    end
    @(negedge clk);
    $display("SHIFT %0d %b", length, scan_out);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
