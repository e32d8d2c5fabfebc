`timescale 1ns/1ps

module latency_stream_tb;

  localparam string VERDICT_PREFIX = "LATENCY_STREAM";
  localparam real RESET_NS = 40.0;
  localparam int WATCH_CYCLES = 30000;
  localparam int ISOLATED = 8;

  // Registers
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PARAMS = 12'h024;

  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam bit PARITY = 1'b0;                        // CTRL.PARITY after reset

  `include "tests/common/dut_ports.svh"

  // SETTINGS AND CORE CLOCK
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

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  `include "tests/common/harness_tasks.svh"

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

  // CASE
  initial begin
    logic [31:0] params;
    string histogram;

    release_resets();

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
