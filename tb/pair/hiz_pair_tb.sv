`timescale 1ns/1ps

module hiz_pair_tb;
  import hiz_tb_pkg::*;

  // REGISTER MAP
  // Offsets within a unit's window, and the start of u_odd's window
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_RECORDS = 12'h010;
  localparam logic [11:0] REG_TESTS = 12'h014;
  localparam logic [11:0] REG_CULLS = 12'h018;
  localparam logic [11:0] REG_RELOADS = 12'h01C;
  localparam logic [11:0] REG_STALLS = 12'h020;
  localparam logic [11:0] REG_PARAMS = 12'h024;
  localparam logic [11:0] ODD_WINDOW = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h48495A03;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_PARITY = 32'h2;
  localparam logic [31:0] CTRL_CULL_OFF = 32'h4;
  localparam logic [31:0] CTRL_DW_PASS = 32'h8;
  localparam logic [31:0] CTRL_COUNT_HOLD = 32'h10;

  localparam logic [3:0] ERR_FOREIGN = 4'h1;
  localparam logic [3:0] ERR_LAST = 4'h2;
  localparam logic [3:0] ERR_BBOX = 4'h4;
  localparam logic [3:0] ERR_STALE = 4'h8;

  localparam int EVEN = 0;
  localparam int ODD = 1;

  localparam real RESET_MIN_NS = 25.0;
  localparam real HCLK_PERIOD = 2.5;

  // The reset pins pass two synchronizer flops before the logic behind them is in reset,
  // and the readies come from registers, so the ports are judged from the third edge on.
  localparam int CORE_RESET_GRACE = 3;
  localparam int AHB_RESET_GRACE = 3;
  localparam int AHB_RELEASE_ERRORS = 8;
  localparam int AHB_WAIT_LIMIT = 64;

  // A unit's ready takes ENABLE a cycle late, so a port may stay ready this many core
  // edges after the response of the write that clears it.
  localparam int ENABLE_SETTLE_CYCLES = 3;

  localparam int UNIT_IN_FLIGHT = 16;
  localparam int SCRUB_LIMIT_CYCLES = 2000;
  localparam longint NEVER = 64'h7FFFFFFFFFFF;

  // CLOCKS AND RESETS
  real clk_period = 0.833;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  longint cycle = 0;
  longint hcycle = 0;

  // PORTS
  logic dep_ann_valid = 0;
  logic dep_ann_ready;
  logic [12:0] dep_ann_tile = 0;
  logic [3:0] dep_ann_epoch = 0;
  logic [2:0] dep_ann_func = 0;
  logic dep_valid = 0;
  logic dep_ready;
  logic [511:0] dep_data = 0;
  logic dep_last = 0;
  logic prim_valid = 0;
  logic prim_ready;
  logic [127:0] prim_data = 0;
  logic alloc_valid;
  logic alloc_ready = 0;
  logic [191:0] alloc_data;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 0;
  logic [2:0] ahb_hburst = 0;
  logic [3:0] ahb_hprot = 0;
  logic [31:0] ahb_hwdata = 0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  // The pair is the only slave on the bus. A run may set bus_reset_state to hold HREADY high
  // while hresetn is low, as an AHB-Lite bus in reset does.
  bit bus_reset_state = 0;

  assign ahb_hready = (bus_reset_state && !hresetn) ? 1'b1 : ahb_hreadyout;

  hiz_pair dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .dep_ann_valid(dep_ann_valid),
    .dep_ann_ready(dep_ann_ready),
    .dep_ann_tile(dep_ann_tile),
    .dep_ann_epoch(dep_ann_epoch),
    .dep_ann_func(dep_ann_func),
    .dep_valid(dep_valid),
    .dep_ready(dep_ready),
    .dep_data(dep_data),
    .dep_last(dep_last),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_data(alloc_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    forever
      #(clk_period / 2.0) clk = ~clk;
  end

  // hclk runs off the core's phase, at a period that is no multiple of it
  real hclk_offset = 0.37;

  initial begin
    #(hclk_offset);
    forever
      #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // The macro models look at their enables where the bench judges outputs.
  always @(negedge clk) begin
    macro_activity::cycle = cycle;
    macro_activity::sample = !macro_activity::sample;
  end

  // VERDICT
  int errors = 0;
  string test_name = "workload";
  int seed = 1;
  random_source rng;

  function automatic void fail(string message);
    errors++;
    $error("[%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic idle_hcycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  function automatic logic [11:0] window(int unit);
    return unit == ODD ? ODD_WINDOW : 12'h000;
  endfunction

  `include "pair_tb_ahb.svh"
  `include "pair_tb_score.svh"
  `include "pair_tb_streams.svh"
  `include "pair_tb_runs.svh"
  `include "pair_tb_hazards.svh"

  initial begin : watchdog
    real limit_ns;
    limit_ns = 200000.0;
    if ($value$plusargs("watchdog_ns=%f", limit_ns)) begin
    end
    #(limit_ns);
    fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    rng = new(seed);
    $display("run %s seed %0d clk %0.3f ns", test_name, seed, clk_period);
    #(RESET_MIN_NS);
    rst_n = 1;
    hresetn = 1;
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "cases": run_cases();
      "random": run_random();
      "ahb": begin
        run_ahb();
        run_ahb_cut();
      end
      "enable": begin
        run_enable();
        run_held_announces();
        run_stale_while_closed();
        run_tests_while_closed();
      end
      "directed": begin
        run_directed();
        run_announce_edge();
        run_announce_backlog();
        run_stale_backlog();
        run_announce_rate();
      end
      "reset_core": begin
        run_reset(1, 0);
        run_reset_ready();
      end
      "reset_ahb": run_reset(0, 1);
      "reset_both": run_reset(1, 1);
      "announce_edge": run_announce_edge();
      "announce_backlog": run_announce_backlog();
      "stale_backlog": run_stale_backlog();
      "ahb_cut": run_ahb_cut();
      "reset_ready": run_reset_ready();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    idle_cycles(4);
    $display("checked %0d records, %0d tiles by the rules (%0d culled, %0d left open by a race), %0d reloads",
             total_records, total_tiles, total_culled, total_open, total_reloads);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
