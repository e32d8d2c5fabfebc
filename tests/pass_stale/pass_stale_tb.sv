`timescale 1ns/1ps

module pass_stale_tb;

  localparam string VERDICT_PREFIX = "STALE_PASS_OWNER";
  localparam real RESET_NS = 25.0;
  localparam int WATCH_CYCLES = 20000;

  // Registers
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TESTS = 12'h014;
  localparam logic [11:0] REG_CULLS = 12'h018;
  localparam logic [11:0] REG_RELOADS = 12'h01C;

  // Tiles as {y[5:0], x[6:0]}, both of parity 0 and both in bank 0
  localparam logic [12:0] TILE_A = {6'd62, 7'd112};    // entry 0x3FC, state word 0xFF, byte 0
  localparam logic [12:0] TILE_B = {6'd0, 7'd0};       // entry 0x000, state word 0x00, byte 0

  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [3:0] EPOCH_B = 4'd0;
  localparam logic [3:0] EPOCH_A = 4'd1;

  // Depths as fractions of full scale
  localparam logic [23:0] DEPTH_B = 24'h333333;        // 0.2, quad_max 0x334
  localparam logic [23:0] DEPTH_A = 24'hE66666;        // 0.9, quad_max 0xE67

  // LESS primitive on tile B at a constant 0.5 (z0 in 1/16 depth LSB)
  localparam logic [127:0] PRIMITIVE = {1'b0, 1'b0, FUNC_LESS, 1'b0, 7'd0, 6'd0, 7'd0, 6'd0,
                                        32'h0800_0000, 24'd0, 24'd0, 16'h5A5A};

  `include "tests/common/dut_ports.svh"

  // CORE CLOCK
  real clk_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      $fatal(1, "pass_stale_tb: +period_ns is not given");
    end
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  `include "tests/common/harness_tasks.svh"

  task automatic reg_expect(logic [11:0] addr, logic [31:0] care, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & care) !== expected)
      finish_fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under 0x%08h",
                            what, addr, data, expected, care));
  endtask

  // STREAMS
  // Every step starts and ends on a falling edge of clk.
  task automatic announce(logic [12:0] tile, logic [3:0] epoch, logic [2:0] func);
    dep_ann_valid = 1;
    dep_ann_tile = tile;
    dep_ann_epoch = epoch;
    dep_ann_func = func;
    while (dep_ann_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    dep_ann_valid = 0;
  endtask

  task automatic send_tile(logic [23:0] depth);
    for (int beat = 0; beat < 64; beat++) begin
      dep_valid = 1;
      dep_data = {16{8'h00, depth}};
      dep_last = (beat == 63);
      while (dep_ready !== 1'b1)
        @(negedge clk);
      @(negedge clk);
    end
    dep_valid = 0;
    dep_last = 0;
  endtask

  task automatic send_record(logic [127:0] data);
    prim_valid = 1;
    prim_data = data;
    while (prim_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    prim_valid = 0;
  endtask

  function automatic logic [127:0] epoch_command(logic [3:0] epoch);
    return {1'b1, 123'd0, epoch};
  endfunction

  // alloc_ready stays high, so every falling edge with alloc_valid high is one transfer.
  logic [191:0] outputs [$];

  always @(negedge clk)
    if (rst_n && alloc_valid === 1'b1)
      outputs.push_back(alloc_data);

  task automatic take_output(output logic [191:0] data);
    while (outputs.size() == 0)
      @(negedge clk);
    data = outputs.pop_front();
  endtask

  task automatic expect_command(logic [3:0] epoch);
    logic [191:0] data;
    take_output(data);
    if (data !== {64'd0, epoch_command(epoch)})
      finish_fail($sformatf("EPOCH %0d left as %048h", epoch, data));
  endtask

  // BANK 0 AT THE LANE READ
  // Seen for the log only; the verdict rests on the ports.
  int lane_reads = 0;
  bit owner_stale = 0;

  always @(negedge clk)
    if (rst_n && dut.u_bank0.rd_valid === 1'b1) begin
      lane_reads++;
      if (dut.u_bank0.pass_own === 1'b1 && dut.u_bank0.pass_active !== 1'b1)
        owner_stale = 1;
    end

  // CASE
  initial begin
    logic [191:0] result;
    logic [31:0] tests;
    logic [31:0] culls;

    release_resets();

    step = "scrub and enable";
    reg_wait(REG_STATUS, 32'h1, 32'h1);
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h2, 32'h2, "READY after ENABLE");

    // Epoch 1 reloads need EPOCH 0 to have left first.
    step = "EPOCH 0";
    @(negedge clk);
    send_record(epoch_command(4'd0));
    expect_command(4'd0);
    reg_wait(REG_STATUS, 32'h4, 32'h0);

    step = "reloads";
    @(negedge clk);
    announce(TILE_B, EPOCH_B, FUNC_LESS);
    announce(TILE_A, EPOCH_A, FUNC_LESS);
    send_tile(DEPTH_B);
    send_tile(DEPTH_A);
    reg_wait(REG_STATUS, 32'h1F00, 32'h0);
    reg_expect(REG_RELOADS, 32'hFFFFFFFF, 32'd2, "both reloads written");

    // The pass of EPOCH 1 clears epoch 3 only, so neither word needs a write, and its last
    // read is word 0xFF. The bank gate stays closed from the pass end until the primitive.
    step = "EPOCH 1 and its pass";
    @(negedge clk);
    send_record(epoch_command(EPOCH_A));
    expect_command(EPOCH_A);
    reg_wait(REG_STATUS, 32'h20F4, 32'h2010);
    repeat (8) @(negedge clk);

    step = "primitive on tile B";
    send_record(PRIMITIVE);
    take_output(result);
    reg_read(REG_TESTS, tests);
    reg_read(REG_CULLS, culls);
    $display("STALE_PASS_OWNER lane reads in bank 0: %0d, pass_own stale at a read: %s",
             lane_reads, owner_stale ? "yes" : "no");

    if (result[127:0] !== PRIMITIVE)
      finish_fail($sformatf("record left as %032h, sent %032h", result[127:0], PRIMITIVE));
    if (result[191:128] !== 64'h1)
      finish_fail($sformatf("tile B (epoch %0d, not current) has survive mask %016h, expected 0000000000000001 (TESTS %0d, CULLS %0d)",
                            EPOCH_B, result[191:128], tests, culls));
    if (tests !== 32'd1 || culls !== 32'd0)
      finish_fail($sformatf("TESTS %0d and CULLS %0d, expected 1 and 0", tests, culls));
    $display("STALE_PASS_OWNER PASS tile B survives (mask %016h, TESTS %0d, CULLS %0d)",
             result[191:128], tests, culls);
    $finish;
  end

endmodule
