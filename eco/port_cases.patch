diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -167,6 +167,46 @@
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
+   * - ``+test=enable_ports``
+     - ``ENABLE`` is cleared in traffic while announces of 12 own tiles are offered one
+       a cycle, from late in the write's data phase to past its response. Each must be
+       taken in the cycle offered, and ``dep_ann_ready`` must stay high until ``ENABLE``
+       is set again. The bench cannot see where in the data phase the write takes
+       effect, so ``prim_ready`` and ``dep_ready`` must be low from the second ``clk``
+       edge after the response on, while the beats are offered. Once every record has
+       left, ``STATUS`` must show the 12 reloads in flight and ``READY`` 0, and then
+       ``ENABLE`` is set and the beats are taken. In the first part EPOCHs e to e + 16
+       are taken one a cycle before the write, and the reloads carry epoch e + 1. Their
+       data comes after epoch e - 1, so all are discarded: ``ERROR`` is ``STALE`` alone,
+       ``RELOADS`` stays 0, and in epoch e + 1 a LESS record on each tile, 1 << 16 depth
+       LSB above the tile's data, survives. In the second part the tiles hold LESS
+       summaries of the current epoch c. Two EPOCH c and two such records on each tile
+       are taken one a cycle before the write, and the announces are GREATER of epoch
+       c. The records wait for the first EPOCH's pass (258 cycles at least), so each
+       test comes after its tile's announce and every record must survive. The reloads
+       are then written, and a GREATER record on each tile below its new data is culled.
+   * - ``+test=reset_ports``
+     - ``+test=core_reset_ports``, ``+test=ahb_reset_cut`` and ``+test=enable_ports`` in
+       one run.
 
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
 
@@ -1686,6 +1695,10 @@
       "reset_core": run_reset(1, 0);
       "reset_ahb": run_reset(0, 1);
       "reset_both": run_reset(1, 1);
+      "ahb_reset_cut": run_ahb_reset_cut();
+      "core_reset_ports": run_core_reset_ports();
+      "enable_ports": run_enable_ports();
+      "reset_ports": run_reset_ports();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     idle_cycles(4);
diff -ruN a/tb/hiz_tb_runs.svh b/tb/hiz_tb_runs.svh
--- a/tb/hiz_tb_runs.svh
+++ b/tb/hiz_tb_runs.svh
@@ -1100,3 +1100,629 @@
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
+    run_enable_ports();
+  endtask
+
+  // ==========================================================================
+  // ENABLE CLEARED IN TRAFFIC
+  // ==========================================================================
+
+  localparam int CLEAR_TILES = 12;
+  localparam int CLEAR_EPOCHS = 17;
+  localparam int CLEAR_ANNOUNCE_DELAY = 10;   // core edges after the write's address phase
+  localparam int PASS_MIN_CYCLES = 258;
+
+  // Port levels from the write that clears ENABLE until the write that sets it again
+  bit enable_watch = 0;
+  longint ports_closed_from = NEVER_CYCLE;
+  int announce_port_shut = 0;
+  longint announce_port_shut_first = -1;
+  int closed_port_open = 0;
+  string closed_port_first = "";
+
+  always @(negedge clk) begin
+    if (enable_watch) begin
+      if (reloads_in_flight_surely() < 16 && dep_ann_ready !== 1'b1) begin
+        if (announce_port_shut == 0) begin
+          announce_port_shut_first = cycle + 1;
+          fail($sformatf("dep_ann_ready low at edge %0d with %0d reloads in flight, ENABLE being cleared or 0",
+                         cycle + 1, reloads_in_flight_surely()));
+        end
+        announce_port_shut++;
+      end
+      if (cycle + 1 >= ports_closed_from && (prim_ready !== 1'b0 || dep_ready !== 1'b0)) begin
+        if (closed_port_open == 0) begin
+          closed_port_first = $sformatf("edge %0d (prim_ready %b, dep_ready %b)", cycle + 1, prim_ready, dep_ready);
+          fail($sformatf("prim_ready or dep_ready high at %s, once the write that cleared ENABLE had its response",
+                         closed_port_first));
+        end
+        closed_port_open++;
+      end
+    end
+  end
+
+  // One record a cycle, each to be taken in the cycle that offers it. Returns the first
+  // record's edge.
+  task automatic records_each_cycle(logic [127:0] records[$], output longint first_edge);
+    longint offered;
+    first_edge = -1;
+    foreach (records[i]) begin
+      @(negedge clk);
+      prim_valid = 1;
+      prim_data = records[i];
+      offered = cycle + 1;
+      if (prim_ready !== 1'b1)
+        fail($sformatf("record %0d of a back-to-back stream offered at edge %0d not taken", i, offered));
+      while (prim_ready !== 1'b1)
+        @(negedge clk);
+      note_record(records[i], 0, cycle + 1);
+      if (i == 0)
+        first_edge = cycle + 1;
+    end
+    @(negedge clk);
+    prim_valid = 0;
+  endtask
+
+  // One announce a cycle, each to be taken in the cycle that offers it. A refused one is
+  // held, as the handshake requires, until the unit takes it.
+  task automatic announces_each_cycle(logic [12:0] tiles[$], logic [3:0] epoch, logic [2:0] func,
+                                      output longint taken[$]);
+    longint offered;
+    taken.delete();
+    foreach (tiles[i]) begin
+      @(negedge clk);
+      dep_ann_valid = 1;
+      dep_ann_tile = tiles[i];
+      dep_ann_epoch = epoch;
+      dep_ann_func = func;
+      offered = cycle + 1;
+      if (dep_ann_ready !== 1'b1)
+        fail($sformatf("announce of tile (%0d,%0d) offered at edge %0d, ENABLE being cleared or 0, not taken",
+                       tiles[i][6:0], tiles[i][12:7], offered));
+      while (dep_ann_ready !== 1'b1)
+        @(negedge clk);
+      if (cycle + 1 != offered)
+        $display("announce of tile (%0d,%0d) offered at edge %0d taken at edge %0d",
+                 tiles[i][6:0], tiles[i][12:7], offered, cycle + 1);
+      note_announce(tiles[i], epoch, func, cycle + 1);
+      taken.push_back(cycle + 1);
+    end
+    @(negedge clk);
+    dep_ann_valid = 0;
+  endtask
+
+  // A write clears ENABLE while the announces of the tiles are offered one a cycle from its
+  // data phase on. Their beats are offered from the edge at which the beat port must be
+  // closed. ENABLE is set again once every record has left. The closure is judged from the
+  // second edge after the write's response, a cycle after the write can last take effect.
+  task automatic clear_enable_under_announces(string where, logic [12:0] tiles[$], logic [3:0] epoch,
+                                              logic [2:0] func, tile_gen_t gens[$], output longint taken[$]);
+    tile_op_t data;
+    logic [31:0] status;
+    logic [31:0] expected;
+    longint write_start;
+    longint write_end;
+    int late;
+    foreach (gens[i]) begin
+      data.gen = gens[i];
+      data.no_last = 0;
+      data.gap_pct = 0;
+      tile_ops.push_back(data);
+    end
+    announce_port_shut = 0;
+    closed_port_open = 0;
+    ports_closed_from = NEVER_CYCLE;
+    abort_streams = 0;
+    enable_watch = 1;
+    fork
+      begin
+        reg_write(REG_CTRL, ctrl_shadow & ~CTRL_ENABLE);
+        write_end = ahb_results[0].end_cycle;
+        ports_closed_from = write_end + 2;
+        while (in_unit.size() > 0)
+          @(negedge clk);
+        // every announce in flight, READY low
+        reg_read(REG_STATUS, status);
+        expected = 32'h2001 | (32'(current_epoch) << 4) | (32'(tiles.size()) << 8);
+        if ((status & ~32'h4) !== expected)
+          fail($sformatf("%s: STATUS 0x%08h with ENABLE 0 once every record has left, expected 0x%08h (PASS_BUSY aside)",
+                         where, status, expected));
+        enable_watch = 0;
+        reg_write(REG_CTRL, ctrl_shadow | CTRL_ENABLE);
+      end
+      begin
+        wait (ahb_htrans == 2'b10 && ahb_hwrite && ahb_haddr == REG_CTRL);
+        write_start = cycle;
+        idle_cycles(CLEAR_ANNOUNCE_DELAY);
+        announces_each_cycle(tiles, epoch, func, taken);
+      end
+      begin
+        while (cycle + 1 < ports_closed_from)
+          @(negedge clk);
+        drive_beats();
+      end
+    join
+    if (announce_port_shut > 0)
+      $display("%s: dep_ann_ready low at %0d edges with fewer than 16 reloads in flight, first at edge %0d",
+               where, announce_port_shut, announce_port_shut_first);
+    if (closed_port_open > 0)
+      $display("%s: prim_ready or dep_ready high at %0d edges once ENABLE was cleared, first at %s",
+               where, closed_port_open, closed_port_first);
+    late = 0;
+    foreach (taken[i])
+      if (taken[i] >= ports_closed_from)
+        late++;
+    $display("%s: CTRL write from edge %0d, response at %0d; announces taken at edges %0d to %0d, %0d with the ports closed",
+             where, write_start, write_end, taken[0], taken[taken.size() - 1], late);
+    if (late < 2)
+      fail($sformatf("%s: only %0d announces came with the ports closed", where, late));
+  endtask
+
+  function automatic logic [23:0] depth_above(tile_gen_t gen);
+    logic [63:0] summary;
+    longint highest;
+    summary = tile_summary(gen);
+    highest = 0;
+    for (int q = 0; q < 4; q++)
+      if (longint'(summary[12*q +: 12]) > highest)
+        highest = longint'(summary[12*q +: 12]);
+    return 24'((highest << 12) + (1 << 16));
+  endfunction
+
+  function automatic logic [23:0] depth_below(tile_gen_t gen);
+    logic [63:0] summary;
+    summary = tile_summary(gen);
+    return 24'((longint'(summary[63:48]) << 8) - (1 << 16));
+  endfunction
+
+  function automatic void clear_case_tiles(output logic [12:0] tiles[$]);
+    tiles.delete();
+    for (int i = 0; i < CLEAR_TILES; i++)
+      tiles.push_back(own_tile(20 + i / 2, 30 + i % 2));
+  endfunction
+
+  // Reloads of epoch e + 1 announced while ENABLE is cleared after EPOCHs e to e + 16, and
+  // delivered only after EPOCH e + 15 (e - 1) has taken effect, must all be discarded.
+  task automatic stale_under_clear();
+    logic [12:0] tiles[$];
+    tile_gen_t gens[$];
+    logic [127:0] records[$];
+    longint taken[$];
+    longint first_edge;
+    logic [3:0] epoch;
+    string where;
+    where = "stale reloads announced as ENABLE is cleared";
+    clear_case_tiles(tiles);
+    foreach (tiles[i])
+      gens.push_back(flat_gen(24'h200000 + 24'h010000 * i, 600 + i));
+    epoch = current_epoch + 4'd1;
+    for (int i = 0; i < CLEAR_EPOCHS; i++)
+      records.push_back(make_epoch(epoch + 4'(i), 123'(rng.next64())));
+    clear_counters();
+    records_each_cycle(records, first_edge);
+    while (epoch_events[0].left < 0)
+      @(negedge clk);
+
+    clear_enable_under_announces(where, tiles, epoch + 4'd1, LESS, gens, taken);
+    // EPOCH e + 15 takes effect 15 passes after EPOCH e at the earliest.
+    if (taken[taken.size() - 1] + STALE_MARGIN >= first_edge + 15 * PASS_MIN_CYCLES)
+      fail($sformatf("%s: last announce at edge %0d may come after EPOCH %0d", where, taken[taken.size() - 1], epoch + 4'd15));
+    drain();
+    reg_expect(REG_RELOADS, 0, 32'hFFFFFFFF, {"RELOADS after ", where});
+    reg_expect(REG_ERROR, {28'd0, ERR_STALE}, 32'hFFFFFFFF, {"ERROR after ", where});
+    reloads_written -= tiles.size();
+    expected_errors |= ERR_STALE;
+
+    // No tile was written, so each survives in epoch e + 1.
+    push_record(make_epoch(epoch + 4'd1, '0));
+    foreach (tiles[i])
+      push_record(less_box(tiles[i], 1, 1, depth_above(gens[i])));
+    keep_outputs = 1;
+    kept_outputs.delete();
+    run_streams();
+    drain();
+    keep_outputs = 0;
+    foreach (tiles[i])
+      if (i + 1 >= kept_outputs.size() || kept_outputs[i + 1][191:128] !== 64'd1)
+        fail($sformatf("%s: record on tile (%0d,%0d) in epoch %0d left with mask %016h, although the tile's reload was discarded",
+                       where, tiles[i][6:0], tiles[i][12:7], epoch + 4'd1, i + 1 < kept_outputs.size() ? kept_outputs[i + 1][191:128] : 64'hX));
+    check_counters({"after ", where});
+  endtask
+
+  // Records behind an EPOCH that waits for the pass before it are tested at least 258 cycles
+  // after the first EPOCH. Announces of their tiles taken as ENABLE is cleared come before
+  // those tests, so every record must survive untested.
+  task automatic race_under_clear();
+    logic [12:0] tiles[$];
+    tile_gen_t old_gens[$];
+    tile_gen_t gens[$];
+    logic [127:0] records[$];
+    logic [63:0] mask;
+    longint taken[$];
+    longint first_edge;
+    logic [3:0] epoch;
+    string where;
+    where = "announces taken as ENABLE is cleared, ahead of the tests";
+    clear_case_tiles(tiles);
+    epoch = current_epoch;
+    foreach (tiles[i]) begin
+      old_gens.push_back(flat_gen(24'h300000 + 24'h010000 * i, 700 + i));
+      gens.push_back(flat_gen(24'h900000 + 24'h010000 * i, 800 + i));
+      push_reload(tiles[i], epoch, old_gens[i]);
+    end
+    run_streams();
+    drain();
+    wait_pass_idle();
+    reg_write(REG_ERROR, 32'hF);
+    expected_errors = 0;
+    clear_counters();
+
+    records.push_back(make_epoch(epoch, 123'(rng.next64())));
+    records.push_back(make_epoch(epoch, 123'(rng.next64())));
+    for (int k = 0; k < 2; k++)
+      foreach (tiles[i])
+        records.push_back(less_box(tiles[i], 1, 1, depth_above(old_gens[i])));
+    keep_outputs = 1;
+    kept_outputs.delete();
+    records_each_cycle(records, first_edge);
+    clear_enable_under_announces(where, tiles, epoch, GREATER, gens, taken);
+    keep_outputs = 0;
+    if (taken[taken.size() - 1] + STALE_MARGIN >= first_edge + PASS_MIN_CYCLES)
+      fail($sformatf("%s: last announce at edge %0d may come after the first tests", where, taken[taken.size() - 1]));
+    for (int k = 2; k < records.size(); k++) begin
+      if (k >= kept_outputs.size())
+        fail($sformatf("%s: record %0d never left", where, k));
+      else if (kept_outputs[k][191:128] !== 64'd1)
+        fail($sformatf("%s: record %0d on tile (%0d,%0d) left with mask %016h, its tile's announce at edge %0d came before its test",
+                       where, k, records[k][121:115], records[k][114:109], kept_outputs[k][191:128], taken[(k - 2) % CLEAR_TILES]));
+    end
+    drain();
+    reg_expect(REG_RELOADS, tiles.size(), 32'hFFFFFFFF, {"RELOADS after ", where});
+    reg_expect(REG_ERROR, 0, 32'hFFFFFFFF, {"ERROR after ", where});
+
+    // The reloads are written as announced: GREATER in epoch c.
+    foreach (tiles[i]) begin
+      probe_mask(make_primitive(0, GREATER, 0, tiles[i][6:0], tiles[i][12:7], tiles[i][6:0], tiles[i][12:7],
+                                32'(longint'(depth_below(gens[i])) * 16), 24'd0, 24'd0, 16'(i)), mask);
+      if (mask !== 64'd0)
+        fail($sformatf("%s: tile (%0d,%0d) not culled by its GREATER reload (mask %016h)",
+                       where, tiles[i][6:0], tiles[i][12:7], mask));
+    end
+    check_counters({"after ", where});
+  endtask
+
+  task automatic run_enable_ports();
+    start_unit(0);
+    collect_outputs = 1;
+    output_stall_pct = 0;
+    stale_under_clear();
+    race_under_clear();
+  endtask
