  // VERDICT
  // The harness declares VERDICT_PREFIX, WATCH_CYCLES and RESET_NS ahead of this file.
  string step = "reset";

  task automatic finish_fail(string reason);
    $display("%s FAIL %s", VERDICT_PREFIX, reason);
    $finish;
  endtask

  initial begin
    repeat (WATCH_CYCLES) @(posedge clk);
    finish_fail($sformatf("watchdog after %0d cycles, in step: %s", WATCH_CYCLES, step));
  end

  // RESET RELEASE
  // The design's assertions are enabled only at the release of the reset pins, because the
  // synchronized resets are unknown for their first two edges.
  initial
    $assertoff;

  task automatic release_resets();
    #(RESET_NS);
    $asserton;
    rst_n = 1;
    hresetn = 1;
  endtask

  // AHB MASTER
  // One transfer at a time, driven on the falling edge of hclk.
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int AHB_WAIT_LIMIT = 64;

  initial begin
    #0.37;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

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
