diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -167,6 +167,27 @@
        and ``CTRL`` unchanged.
    * - ``+test=reset_both``
      - Both resets together at 25 ns in mid-traffic and in the sweep, then overlapping.
+   * - ``+test=ahb_reset_cut``
+     - ``hresetn`` alone cuts an access in its data phase, with ``CTRL`` at 0x09 and
+       ``ERROR`` and the counters set by traffic. Through the wait states the master
+       shows the next address phase, a write of ``CTRL`` (of ``RECORDS`` behind a
+       ``CTRL`` write). In reset the bus drives ``ahb_hready`` high and ``ahb_htrans``
+       IDLE and keeps address and control, as an AHB-Lite bus does. The other runs tie
+       ``ahb_hready`` to ``ahb_hreadyout``. The cut access is a read or a write of
+       ``CTRL``, ``ERROR`` and ``RECORDS``. The assertion is swept over the whole data
+       phase in steps of 0.5 ns at four phases of ``clk`` against ``hclk``, set by
+       stretching one low half of ``hclk``, and the steps move by 0.125 ns from one
+       phase to the next (about 560 points). After each reset every register is read.
+       Only the access's own register may have changed, and only to the value that the
+       write gives.
+   * - ``+test=core_reset_ports``
+     - A sender outside the core reset offers a record, an announce and a beat in every
+       cycle while the ports are ready, and ``rst_n`` falls at eight points between two
+       ``clk`` edges and stays low for 25 ns. No port may take a transfer at the third
+       ``clk`` edge after the assertion or later, until the offer is withdrawn after the
+       release and the scrub, before ``ENABLE``.
+   * - ``+test=reset_ports``
+     - ``+test=core_reset_ports`` and then ``+test=ahb_reset_cut`` in one run.
 
 The case files may hold the depth stream (DEPTH_HOLD and DEPTH_RELEASE), and a drain
 then waits until the reloads in flight are exactly those without beats.
diff -ruN a/tb/hiz_cull_tb.sv b/tb/hiz_cull_tb.sv
--- a/tb/hiz_cull_tb.sv
+++ b/tb/hiz_cull_tb.sv
@@ -83,8 +83,10 @@
   logic [15:0] scan_in = 0;
   logic [15:0] scan_out;
 
-  // One slave on the bus, so the bus ready is its own.
-  assign ahb_hready = ahb_hreadyout;
+  // One slave on the bus, so the bus ready is its own. A run can let the bus hold ready
+  // high while hresetn is low, as an AHB-Lite interconnect does in reset.
+  bit bus_ready_in_reset = 0;
+  assign ahb_hready = (bus_ready_in_reset && !hresetn) ? 1'b1 : ahb_hreadyout;
 
   // A build for another lane count defines HIZ_LANES. Sign-off instantiates netlists
   // without parameters, so the default build passes none.
@@ -137,11 +139,18 @@
     end
   end
 
-  // hclk starts off the core's phase and is not a multiple of its period
+  // hclk starts off the core's phase and is not a multiple of its period. A run can
+  // stretch one low half (hclk_slip, in ns) to set the phase of the two clocks.
+  real hclk_slip = 0.0;
+
   initial begin
     #0.37;
     forever begin
       #(HCLK_PERIOD / 2.0) hclk = ~hclk;
+      if (!hclk && hclk_slip > 0.0) begin
+        #(hclk_slip);
+        hclk_slip = 0.0;
+      end
     end
   end
 
@@ -1686,6 +1695,9 @@
       "reset_core": run_reset(1, 0);
       "reset_ahb": run_reset(0, 1);
       "reset_both": run_reset(1, 1);
+      "ahb_reset_cut": run_ahb_reset_cut();
+      "core_reset_ports": run_core_reset_ports();
+      "reset_ports": run_reset_ports();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     idle_cycles(4);
diff -ruN a/tb/hiz_tb_runs.svh b/tb/hiz_tb_runs.svh
--- a/tb/hiz_tb_runs.svh
+++ b/tb/hiz_tb_runs.svh
@@ -1100,3 +1100,332 @@
     writer_pass_sweep();
     check_counters("after the interlock sweeps");
   endtask
+
+  // ==========================================================================
+  // RESETS AT THE PORTS
+  // ==========================================================================
+
+  localparam int REGISTER_COUNT = 10;                   // ID to PARAMS
+  localparam logic [31:0] CUT_CTRL = CTRL_ENABLE | CTRL_DW_PASS;
+  localparam logic [31:0] CUT_FILLER = 32'h00000016;    // as CTRL it would clear ENABLE
+  localparam int CUT_KINDS = 6;
+  localparam int CUT_PHASES = 4;                        // clk against hclk
+  localparam real CUT_STEP = HCLK_PERIOD / 5.0;         // moved by a quarter step at each phase
+  localparam real CUT_DRIVE_DELAY = 0.02;               // master outputs after the hclk edge
+
+  typedef logic [31:0] register_values_t [REGISTER_COUNT];
+
+  typedef struct {
+    bit write;
+    logic [11:0] addr;
+    logic [31:0] wdata;
+    logic [11:0] next_addr;
+  } cut_kind_t;
+
+  // Reads and writes of CTRL, ERROR and a counter. Each has a CTRL write in the next
+  // address phase, except the CTRL write, which has a write of RECORDS there.
+  function automatic cut_kind_t cut_kind(int index);
+    cut_kind_t kind;
+    kind.write = index >= 3;
+    kind.next_addr = REG_CTRL;
+    kind.wdata = CUT_FILLER;
+    case (index % 3)
+      0: kind.addr = REG_RECORDS;
+      1: begin
+        kind.addr = REG_CTRL;
+        if (kind.write) begin
+          kind.wdata = CUT_CTRL | CTRL_CULL_OFF;
+          kind.next_addr = REG_RECORDS;
+        end
+      end
+      default: begin
+        kind.addr = REG_ERROR;
+        if (kind.write)
+          kind.wdata = {28'd0, ERR_BBOX};
+      end
+    endcase
+    return kind;
+  endfunction
+
+  function automatic string cut_kind_name(cut_kind_t kind);
+    string access;
+    access = "read";
+    if (kind.write)
+      access = "write";
+    return $sformatf("%s of 0x%03h with a write of 0x%03h behind it", access, kind.addr, kind.next_addr);
+  endfunction
+
+  // The register's value after the write took effect.
+  function automatic logic [31:0] written_value(cut_kind_t kind, logic [31:0] old_value);
+    logic [31:0] value;
+    case (kind.addr)
+      REG_CTRL: begin
+        value = kind.wdata & 32'h1F;
+        if (old_value[0])
+          value[1] = old_value[1];
+      end
+      REG_ERROR: value = old_value & ~kind.wdata & 32'hF;
+      default: value = 0;
+    endcase
+    return value;
+  endfunction
+
+  // Back-to-back reads of every register
+  task automatic read_registers(output register_values_t values);
+    ahb_transfer_t transfers[$];
+    for (int i = 0; i < REGISTER_COUNT; i++)
+      transfers.push_back(transfer(0, 12'(4 * i)));
+    ahb_run(transfers);
+    for (int i = 0; i < REGISTER_COUNT; i++) begin
+      if (i >= ahb_results.size() || ahb_results[i].error || ahb_results[i].abandoned) begin
+        fail($sformatf("read of 0x%03h after the AHB reset got no OKAY", 4 * i));
+        values[i] = 'x;
+      end else begin
+        values[i] = ahb_results[i].rdata;
+      end
+    end
+  endtask
+
+  // Stretch one low half of hclk so that a clk rising edge follows each hclk rising edge
+  // by 'phase' ns. The clocks drift apart over a few hundred cycles, so the phase is set
+  // again before every access.
+  task automatic set_clock_phase(real phase);
+    real rise;
+    real slip;
+    @(posedge hclk);
+    rise = $realtime;
+    @(posedge clk);
+    slip = $realtime - rise - HCLK_PERIOD - phase;
+    while (slip < 0.0)
+      slip += clk_period;
+    while (slip >= clk_period)
+      slip -= clk_period;
+    hclk_slip = slip;
+    @(posedge hclk);
+  endtask
+
+  // One access with hresetn asserted 'cut' ns after its data phase began. Through the wait
+  // states the master shows the next transfer's address phase. In reset the bus drives
+  // HTRANS IDLE and HREADY high and leaves address and control as they were. A cut past
+  // the data phase is moved into its last half cycle (clamped), so that the next transfer
+  // never starts.
+  task automatic cut_access(cut_kind_t kind, real cut, output bit clamped);
+    real data_start;
+    real next_fall;
+    while (ahb_busy)
+      @(negedge hclk);
+    ahb_busy = 1;
+    @(negedge hclk);
+    if (ahb_hreadyout !== 1'b1)
+      fail("bus not ready for the access to be cut");
+    ahb_hsel = 1;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = kind.write;
+    ahb_haddr = kind.addr;
+    ahb_hsize = 3'd2;
+    ahb_hburst = 3'd0;
+    @(posedge hclk);
+    data_start = $realtime;
+    #(CUT_DRIVE_DELAY);
+    ahb_hwrite = 1;
+    ahb_haddr = kind.next_addr;
+    ahb_hwdata = kind.write ? kind.wdata : CUT_FILLER;
+
+    clamped = 0;
+    next_fall = data_start + HCLK_PERIOD / 2.0;
+    while (data_start + cut >= next_fall) begin
+      @(negedge hclk);
+      if (ahb_hreadyout === 1'b1) begin
+        clamped = 1;
+        break;
+      end
+      next_fall += HCLK_PERIOD;
+    end
+    if (!clamped)
+      #(data_start + cut - $realtime);
+    hresetn = 0;
+    ahb_drive_idle();
+    #(RESET_MIN_NS);
+    hresetn = 1;
+    ahb_busy = 0;
+  endtask
+
+  // Every register as before, but the access's own, which may also hold what it wrote.
+  // READY in STATUS follows ENABLE.
+  function automatic bit cut_kept_registers(cut_kind_t kind, register_values_t old_values,
+                                            register_values_t new_values, string where);
+    logic [31:0] expected;
+    bit own;
+    bit kept;
+    string written;
+    kept = 1;
+    for (int i = 0; i < REGISTER_COUNT; i++) begin
+      expected = old_values[i];
+      if (i == REG_STATUS / 4)
+        expected[1] = old_values[i][0] & new_values[REG_CTRL / 4][0];
+      own = kind.write && 12'(4 * i) == kind.addr;
+      if (new_values[i] === expected || (own && new_values[i] === written_value(kind, old_values[i])))
+        continue;
+      written = "";
+      if (own)
+        written = $sformatf(" or 0x%08h", written_value(kind, old_values[i]));
+      fail($sformatf("register 0x%03h is 0x%08h after the AHB reset cut a %s, expected 0x%08h%s",
+                     4 * i, new_values[i], where, expected, written));
+      kept = 0;
+    end
+    return kept;
+  endfunction
+
+  // CTRL back to its value, BBOX set and RECORDS above 0, so that a stray write shows.
+  task automatic restore_cut_registers(inout register_values_t values);
+    if (values[REG_CTRL / 4] !== CUT_CTRL) begin
+      reg_write(REG_CTRL, CUT_CTRL);
+      values[REG_CTRL / 4] = CUT_CTRL;
+      values[REG_STATUS / 4][1] = values[REG_STATUS / 4][0];
+    end
+    if (!values[REG_ERROR / 4][2] || values[REG_RECORDS / 4] == 0) begin
+      push_record(make_primitive(0, LESS, 0, 9, 3, 8, 3, 0, 0, 0, 16'h0BAD));
+      run_streams();
+      drain();
+      values[REG_ERROR / 4][2] = 1'b1;
+      values[REG_RECORDS / 4]++;
+    end
+  endtask
+
+  task automatic run_ahb_reset_cut();
+    register_values_t old_values;
+    register_values_t new_values;
+    cut_kind_t kind;
+    logic [31:0] rdata;
+    bit error;
+    bit abandoned;
+    bit clamped;
+    real phase;
+    real cut;
+    int points;
+    int faults;
+    string where;
+
+    start_unit(0, 0);
+    collect_outputs = 1;
+    bus_ready_in_reset = 1;
+    reg_write(REG_CTRL, CUT_CTRL);
+
+    // ERROR and the counters away from 0: an own and a foreign reload, culled boxes and a
+    // malformed one
+    push_reload(own_tile(4, 4), 0, flat_gen(24'h200000, 1));
+    push_reload({6'd4, 7'd9}, 0, flat_gen(24'h200000, 2));
+    run_streams();
+    drain();
+    for (int i = 0; i < 4; i++)
+      push_record(less_box(own_tile(4, 4), 1, 1, 24'h400000));
+    push_record(make_primitive(0, LESS, 0, 9, 3, 8, 3, 0, 0, 0, 16'h0BAD));
+    run_streams();
+    drain();
+    read_registers(old_values);
+    ctrl_resolved(old_values[REG_CTRL / 4]);
+    if (old_values[REG_ERROR / 4] !== {28'd0, ERR_FOREIGN | ERR_BBOX} || old_values[REG_RECORDS / 4] == 0 ||
+        old_values[REG_CULLS / 4] == 0)
+      fail($sformatf("registers before the cuts: ERROR 0x%08h, RECORDS %0d, CULLS %0d", old_values[REG_ERROR / 4],
+                     old_values[REG_RECORDS / 4], old_values[REG_CULLS / 4]));
+
+    points = 0;
+    faults = 0;
+    for (int p = 0; p < CUT_PHASES; p++) begin
+      phase = clk_period * (p + 0.37) / CUT_PHASES;
+      for (int k = 0; k < CUT_KINDS; k++) begin
+        kind = cut_kind(k);
+        clamped = 0;
+        for (int step = 0; !clamped; step++) begin
+          if (CUT_STEP * step > HCLK_PERIOD * AHB_WAIT_LIMIT) begin
+            fail($sformatf("%s: data phase never ended", cut_kind_name(kind)));
+            break;
+          end
+          // The slave's last write data would clear ENABLE, so that a read taken for a
+          // write shows in CTRL.
+          if (!kind.write)
+            ahb_access(1, REG_ID, CUT_FILLER, rdata, error, abandoned);
+          set_clock_phase(phase);
+          cut = CUT_STEP * (step + (p + 0.5) / CUT_PHASES);
+          cut_access(kind, cut, clamped);
+          read_registers(new_values);
+          ctrl_resolved(new_values[REG_CTRL / 4]);
+          where = $sformatf("%s %0.4f ns into its data phase, clk %0.3f ns after hclk", cut_kind_name(kind), cut, phase);
+          if (clamped)
+            where = {where, ", moved to the last half cycle"};
+          if (!cut_kept_registers(kind, old_values, new_values, where))
+            faults++;
+          points++;
+          restore_cut_registers(new_values);
+          old_values = new_values;
+        end
+      end
+    end
+    $display("AHB reset cuts: %0d points, %0d changed a register that the rule keeps", points, faults);
+  endtask
+
+  // Handshakes from the third clk edge after rst_n falls until the offer is withdrawn
+  bit port_watch = 0;
+  real port_reset_offset = 0.0;
+
+  always @(negedge clk) begin
+    if (port_watch && cycle + 1 >= core_reset_at + CORE_RESET_GRACE) begin
+      if (prim_valid && prim_ready !== 1'b0)
+        fail($sformatf("record taken at clk edge %0d after rst_n fell %0.3f ns after an edge",
+                       cycle + 1 - core_reset_at, port_reset_offset));
+      if (dep_ann_valid && dep_ann_ready !== 1'b0)
+        fail($sformatf("announce taken at clk edge %0d after rst_n fell %0.3f ns after an edge",
+                       cycle + 1 - core_reset_at, port_reset_offset));
+      if (dep_valid && dep_ready !== 1'b0)
+        fail($sformatf("depth beat taken at clk edge %0d after rst_n fell %0.3f ns after an edge",
+                       cycle + 1 - core_reset_at, port_reset_offset));
+    end
+  end
+
+  localparam int PORT_RESET_PHASES = 8;
+  localparam int PORT_OFFER_CYCLES = 6;
+
+  // A sender outside the core reset keeps offering a record, an announce and a beat while
+  // rst_n falls at several points between two clk edges.
+  task automatic run_core_reset_ports();
+    logic [31:0] value;
+    start_unit(0);
+    collect_outputs = 0;
+    for (int p = 0; p < PORT_RESET_PHASES; p++) begin
+      port_reset_offset = clk_period * (p + 0.5) / PORT_RESET_PHASES;
+      @(negedge clk);
+      prim_valid = 1;
+      prim_data = less_box(own_tile(p, 1), 1, 1, 24'h400000);
+      dep_ann_valid = 1;
+      dep_ann_tile = own_tile(p, 2);
+      dep_ann_epoch = 0;
+      dep_ann_func = LESS;
+      dep_valid = 1;
+      dep_data = tile_beat(flat_gen(24'h300000, p), 0);
+      dep_last = 0;
+      idle_cycles(PORT_OFFER_CYCLES);
+      @(posedge clk);
+      #(port_reset_offset);
+      if (prim_ready !== 1'b1 || dep_ann_ready !== 1'b1 || dep_ready !== 1'b1)
+        fail($sformatf("ports not ready before the core reset (prim %b, announce %b, beat %b)",
+                       prim_ready, dep_ann_ready, dep_ready));
+      rst_n = 0;
+      port_watch = 1;
+      #(RESET_MIN_NS);
+      rst_n = 1;
+      scoreboard_reset();
+      read_after_release(REG_CTRL, value);
+      if (value !== 32'h0)
+        fail($sformatf("CTRL 0x%08h after the core reset", value));
+      ctrl_resolved(0);
+      wait_scrub();
+      withdraw_offer();
+      port_watch = 0;
+      enable_unit(0);
+    end
+  endtask
+
+  task automatic run_reset_ports();
+    run_core_reset_ports();
+    run_ahb_reset_cut();
+  endtask
