`timescale 1ns/1ps

module four_state_tb;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real RESET_NS = 25.0;
  localparam int WATCH_CYCLES = 2000;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  // Every valid and select rests low, and all data inputs are unknown.
  logic         dep_ann_valid = 0;
  logic [12:0]  dep_ann_tile = 'x;
  logic [3:0]   dep_ann_epoch = 'x;
  logic [2:0]   dep_ann_func = 'x;
  logic         dep_valid = 0;
  logic [511:0] dep_data = 'x;
  logic         dep_last = 'x;
  logic         prim_valid = 0;
  logic [127:0] prim_data = 'x;
  logic         alloc_ready = 1;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 'x;
  logic [2:0]   ahb_hsize = 'x;
  logic [2:0]   ahb_hburst = 'x;
  logic [3:0]   ahb_hprot = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 'x;

  wire          dep_ann_ready;
  wire          dep_ready;
  wire          prim_ready;
  wire          alloc_valid;
  wire [191:0]  alloc_data;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hresp;
  wire [15:0]   scan_out;

  // One slave on the bus, so the bus ready is its own.
  assign ahb_hready = ahb_hreadyout;

  // The level's top module comes from the check's settings, since every level has the unit's ports.
  `HARNESS_TOP dut (.*);

  // The core period comes from the functional constraints, by the check script.
  real clk_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      $fatal(1, "four_state_tb: +period_ns is not given");
    end
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 6;
  string control_name [CONTROLS] = '{"dep_ann_ready", "dep_ready", "prim_ready", "alloc_valid",
                                     "ahb_hreadyout", "ahb_hresp"};
  logic [CONTROLS-1:0] controls;
  assign controls = {ahb_hresp, ahb_hreadyout, alloc_valid, prim_ready, dep_ready, dep_ann_ready};

  bit watching = 0;
  int samples = 0;
  int unknown = 0;
  int data_unknown_bits = 0;
  int data_unknown_valid = 0;
  real known_from [CONTROLS];

  task automatic sample(string edge_name);
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        unknown++;
        if (unknown <= 20)
          $display("FOUR_STATE unknown %s=%b at %0.3f ns (%s)", control_name[i], controls[i], $realtime,
                   edge_name);
      end
    end

    // Data may be unknown while its valid is low; when valid is high it must be known.
    if (alloc_valid === 1'b1 && $isunknown(alloc_data)) begin
      data_unknown_valid++;
      $display("FOUR_STATE unknown alloc_data while alloc_valid at %0.3f ns", $realtime);
    end
    data_unknown_bits = 0;
    for (int i = 0; i < 192; i++)
      data_unknown_bits += $isunknown(alloc_data[i]);
    for (int i = 0; i < 32; i++)
      data_unknown_bits += $isunknown(ahb_hrdata[i]);
  endtask

  // Start of the last known stretch of each control output, for the log.
  always @(controls) begin
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i]))
        known_from[i] = -1.0;
      else if (known_from[i] < 0.0)
        known_from[i] = $realtime;
    end
  end

  always @(negedge clk)
    if (watching)
      sample("clk");

  always @(negedge hclk)
    if (watching)
      sample("hclk");

  initial begin
    for (int i = 0; i < CONTROLS; i++)
      known_from[i] = -1.0;

    // Both pins are released together after exactly the minimum length.
    #(RESET_NS);
    rst_n = 1;
    hresetn = 1;
    watching = 1;
    sample("release");
    repeat (WATCH_CYCLES) @(posedge clk);
    watching = 0;

    for (int i = 0; i < CONTROLS; i++)
      $display("FOUR_STATE known %s from %0.3f ns", control_name[i], known_from[i]);
    $display("FOUR_STATE data unknown bits %0d of 224 at the end (alloc_data, ahb_hrdata), %0d with valid high",
             data_unknown_bits, data_unknown_valid);
    $display("FOUR_STATE DONE samples %0d unknown %0d", samples, unknown);
    $finish;
  end

endmodule
