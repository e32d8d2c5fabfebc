`timescale 1ns/1ps

module latency_stream_tb;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real RESET_NS = 40.0;
  localparam int WATCH_CYCLES = 30000;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int ISOLATED = 8;

  // Registers
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PARAMS = 12'h024;

  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam bit PARITY = 1'b0;                        // CTRL.PARITY after reset

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  logic         dep_ann_valid = 0;
  logic [12:0]  dep_ann_tile = 0;
  logic [3:0]   dep_ann_epoch = 0;
  logic [2:0]   dep_ann_func = 0;
  logic         dep_valid = 0;
  logic [511:0] dep_data = 0;
  logic         dep_last = 0;
  logic         prim_valid = 0;
  logic [127:0] prim_data = 0;
  logic         alloc_ready = 1;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 0;
  logic [3:0]   ahb_hprot = 0;
  logic [31:0]  ahb_hwdata = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;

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

  assign ahb_hready = ahb_hreadyout;

  hiz_cull dut (.*);

  // SETTINGS AND CLOCKS
  real clk_period_ns;
  int interval = 2;
  int primitives = 400;
  int limit_cycles;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      $fatal(1, "latency_stream_tb: +period_ns is not given");
    if (!$value$plusargs("limit_cycles=%d", limit_cycles))
      $fatal(1, "latency_stream_tb: +limit_cycles is not given");
    void'($value$plusargs("interval=%d", interval));
    void'($value$plusargs("primitives=%d", primitives));
    if (interval < 1 || primitives < 1)
      $fatal(1, "latency_stream_tb: +interval=%0d and +primitives=%0d must be at least 1", interval, primitives);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // VERDICT
  string step = "reset";

  task automatic finish_fail(string reason);
    $display("LATENCY_STREAM FAIL %s", reason);
    $finish;
  endtask

  initial begin
    repeat (WATCH_CYCLES) @(posedge clk);
    finish_fail($sformatf("watchdog after %0d cycles, in step: %s", WATCH_CYCLES, step));
  end

  // AHB MASTER
  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (waits > AHB_WAIT_LIMIT)
        finish_fail($sformatf("no AHB response from 0x%03h after %0d wait states", addr, waits));
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_access(1, addr, data, rdata, error);
    if (error)
      finish_fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(0, addr, 0, data, error);
    if (error)
      finish_fail($sformatf("read of 0x%03h got ERROR", addr));
  endtask

  // ERROR is answered until the core's release has crossed, so polling retries it.
  task automatic reg_wait(logic [11:0] addr, logic [31:0] care, logic [31:0] expected);
    logic [31:0] data;
    bit error;
    do
      ahb_access(0, addr, 0, data, error);
    while (error || (data & care) !== expected);
  endtask

  // RECORDS
  // A box of 2 x 2 own tiles: two own columns and two rows. Any 2 x 2 block of local tiles
  // meets each bank once.
  function automatic logic [127:0] four_tile_primitive(int index);
    logic [6:0] x0;
    logic [6:0] x1;
    logic [5:0] y0;
    logic [2:0] func;
    x0 = 7'((index * 13) % 124);
    y0 = 6'((index * 7) % 63);
    x1 = x0 + (x0[0] == PARITY ? 7'd2 : 7'd3);
    func = index % 3 == 2 ? FUNC_GREATER : FUNC_LESS;
    return {1'b0, 1'b0, func, 1'b0, x0, y0, x1, y0 + 6'd1, 32'h0800_0000, 24'd0, 24'd0, 16'(index)};
  endfunction

  // Every state is invalid after the scrub, so each own tile of the box survives.
  function automatic logic [63:0] survive_mask(logic [127:0] record);
    logic [6:0] x0;
    logic [6:0] x1;
    logic [5:0] y0;
    logic [5:0] y1;
    logic [63:0] mask;
    x0 = record[121:115];
    y0 = record[114:109];
    x1 = record[108:102];
    y1 = record[101:96];
    mask = 0;
    for (int dy = 0; dy <= int'(y1 - y0); dy++)
      for (int dx = 0; dx <= int'(x1 - x0); dx++)
        if (((x0 + dx) & 1) == PARITY)
          mask[8 * dy + dx] = 1'b1;
    return mask;
  endfunction

  // OUTPUT SIDE
  // alloc_ready stays high, so every falling edge with alloc_valid high is one record, first
  // seen in that cycle. Acceptance is the edge after a falling edge that sees the handshake.
  logic [127:0] sent [$];
  longint accepted [$];
  bit watching = 0;
  bit measure_stream = 0;
  int left = 0;
  int latency_max = 0;
  int stream_min = 0;
  int stream_max = 0;
  int stream_count = 0;
  int isolated_max = 0;
  int isolated_count = 0;
  int latency_seen [int];

  always @(negedge clk)
    if (watching) begin
      if (alloc_valid === 1'b1) begin
        logic [127:0] record;
        int latency;
        if (sent.size() == 0)
          finish_fail($sformatf("record %048h left with none in the unit", alloc_data));
        record = sent.pop_front();
        latency = int'(cycle - accepted.pop_front());
        if (alloc_data !== {survive_mask(record), record})
          finish_fail($sformatf("record %0d left as %048h, expected %048h", left, alloc_data,
                                {survive_mask(record), record}));
        if (measure_stream) begin
          stream_count++;
          stream_min = stream_count == 1 || latency < stream_min ? latency : stream_min;
          stream_max = latency > stream_max ? latency : stream_max;
          latency_seen[latency] = latency_seen.exists(latency) ? latency_seen[latency] + 1 : 1;
        end else begin
          isolated_count++;
          isolated_max = latency > isolated_max ? latency : isolated_max;
        end
        left++;
      end else if (alloc_valid !== 1'b0) begin
        finish_fail($sformatf("alloc_valid is %b", alloc_valid));
      end
    end

  // INPUT SIDE
  // Starts and ends on a falling edge of clk.
  task automatic offer(logic [127:0] record);
    prim_valid = 1;
    prim_data = record;
    while (prim_ready !== 1'b1)
      @(negedge clk);
    sent.push_back(record);
    accepted.push_back(cycle + 1);
    @(negedge clk);
    prim_valid = 0;
  endtask

  task automatic drain(int expected_left);
    while (left < expected_left)
      @(negedge clk);
  endtask

  // DESIGN ASSERTIONS
  // Enabled at the release of the reset pins, because the synchronized resets are unknown
  // for their first two edges.
  initial
    $assertoff;

  // CASE
  initial begin
    logic [31:0] params;
    string histogram;

    #(RESET_NS);
    $asserton;
    rst_n = 1;
    hresetn = 1;

    step = "scrub and enable";
    reg_wait(REG_STATUS, 32'h1, 32'h1);
    reg_write(REG_CTRL, {30'd0, PARITY, 1'b1});
    reg_read(REG_PARAMS, params);
    @(negedge clk);
    while (prim_ready !== 1'b1)
      @(negedge clk);
    watching = 1;

    step = "isolated primitives";
    for (int i = 0; i < ISOLATED; i++) begin
      offer(four_tile_primitive(primitives + i));
      drain(i + 1);
      repeat (4) @(negedge clk);
    end

    step = "stream";
    measure_stream = 1;
    for (int i = 0; i < primitives; i++) begin
      offer(four_tile_primitive(i));
      repeat (interval - 1) @(negedge clk);
    end
    drain(ISOLATED + primitives);
    repeat (16) @(negedge clk);
    if (sent.size() != 0)
      finish_fail($sformatf("%0d records still in the unit", sent.size()));

    // A queue that grows gives one value a record, so only a short list is printed whole.
    histogram = "";
    if (latency_seen.num() <= 8)
      foreach (latency_seen[latency])
        histogram = {histogram, $sformatf(" %0d:%0d", latency, latency_seen[latency])};
    else
      histogram = $sformatf(" %0d values, %0d to %0d", latency_seen.num(), stream_min, stream_max);
    $display("LATENCY_STREAM stream latencies, cycles:records%s", histogram);

    latency_max = stream_max > isolated_max ? stream_max : isolated_max;
    $display("LATENCY_STREAM %s largest %0d cycles over %0d primitives at interval %0d, isolated %0d over %0d, lanes %0d, limit %0d",
             latency_max > limit_cycles ? "FAIL" : "PASS", stream_max, stream_count, interval,
             isolated_max, isolated_count, params[3:0], limit_cycles);
    $finish;
  end

endmodule
