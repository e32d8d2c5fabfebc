  // ==========================================================================
  // TRAFFIC
  // ==========================================================================

  tile_gen_t last_gen [8192];
  bit has_gen [8192];

  typedef struct {
    int x_lo;
    int x_hi;
    int y_lo;
    int y_hi;
  } region_t;

  function automatic tile_gen_t random_gen();
    tile_gen_t gen;
    gen.base = rng.range(24'h080000, 24'hF00000);
    gen.slope_x = 24'(rng.range(-96, 96));
    gen.slope_y = 24'(rng.range(-96, 96));
    gen.seed = rng.next32();
    gen.noise_bits = 5'(rng.range(0, 14));
    gen.short_last = 0;
    return gen;
  endfunction

  function automatic tile_gen_t flat_gen(logic [23:0] base);
    tile_gen_t gen;
    gen = '0;
    gen.base = base;
    gen.seed = rng.next32();
    gen.noise_bits = 8;
    return gen;
  endfunction

  function automatic logic [2:0] func_of(int dir);
    if (dir == 2)
      return rng.percent(70) ? GREATER : GEQUAL;
    return rng.percent(70) ? LESS : LEQUAL;
  endfunction

  function automatic void add_reload(logic [12:0] tile, logic [3:0] epoch, int needs_epoch_left,
                                     int ann_gap, int beat_gap, bit framing_errors, int dir = 1);
    announce_op_t ann;
    tile_op_t data;
    ann.tile = tile;
    ann.epoch = epoch;
    ann.func = func_of(dir);
    if (rng.percent(4))
      ann.func = 3'(rng.range(0, 7));
    ann.gap_pct = ann_gap;
    ann.needs_epoch_left = needs_epoch_left;
    announce_ops.push_back(ann);
    data.gen = random_gen();
    data.no_last = 0;
    if (framing_errors && rng.percent(5)) begin
      if (rng.percent(50))
        data.gen.short_last = 1;
      else
        data.no_last = 1;
    end
    data.gap_pct = beat_gap;
    tile_ops.push_back(data);
    last_gen[tile] = data.gen;
    has_gen[tile] = 1;
  endfunction

  function automatic void push_reload(logic [12:0] tile, logic [3:0] epoch, tile_gen_t gen, logic [2:0] func = LESS);
    announce_op_t ann;
    tile_op_t data;
    ann.tile = tile;
    ann.epoch = epoch;
    ann.func = func;
    ann.gap_pct = 0;
    ann.needs_epoch_left = 0;
    announce_ops.push_back(ann);
    data.gen = gen;
    data.no_last = 0;
    data.gap_pct = 0;
    tile_ops.push_back(data);
    last_gen[tile] = gen;
    has_gen[tile] = 1;
  endfunction

  function automatic void push_record(logic [127:0] data, bit probe = 0, int gap_pct = 0, int pause = 0);
    record_op_t op;
    op.data = data;
    op.gap_pct = gap_pct;
    op.pause = pause;
    op.probe = probe;
    op.needs_reloads_done = 0;
    record_ops.push_back(op);
  endfunction

  function automatic longint depth_near(logic [12:0] probe);
    return has_gen[probe] ? longint'(last_gen[probe].base) : longint'(rng.range(24'h080000, 24'hF00000));
  endfunction

  // A box anywhere in the region, over both parities, with a plane near the depth of a
  // reloaded tile, so that about half of the tests cull.
  function automatic logic [127:0] random_primitive(region_t region, int max_size, int big_pct, int odd_pct,
                                                    int write_pct, int dir);
    int x0;
    int y0;
    int x1;
    int y1;
    int width;
    int height;
    logic [2:0] func;
    longint depth;
    int dzdx;
    int dzdy;
    bit write;
    x0 = rng.range(region.x_lo, region.x_hi);
    y0 = rng.range(region.y_lo, region.y_hi);
    if (rng.percent(big_pct)) begin
      width = rng.range(1, 16);
      height = rng.range(1, 16);
      if (width <= 8)
        height = rng.range(9, 16);
    end else if (rng.percent(60)) begin
      width = rng.range(1, 4);
      height = rng.range(1, 2);
    end else begin
      width = rng.range(1, max_size);
      height = rng.range(1, max_size);
    end
    x1 = x0 + width - 1;
    y1 = y0 + height - 1;
    if (width <= 8 && height <= 8) begin
      if (x1 > region.x_hi)
        x1 = region.x_hi;
      if (y1 > region.y_hi)
        y1 = region.y_hi;
    end
    if (x1 > 127)
      x1 = 127;
    if (y1 > 63)
      y1 = 63;
    if (rng.percent(odd_pct)) begin
      if (x0 > 0 && rng.percent(50))
        x1 = x0 - 1;
      else if (y0 > 0)
        y1 = y0 - 1;
      else
        x1 = x0 - 1;
    end
    write = rng.percent(write_pct) && x1 >= x0 && y1 >= y0;
    func = rng.percent(write ? 90 : 80) ? func_of(dir) : 3'(rng.range(0, 7));
    depth = depth_near({6'(y0 + rng.range(0, 1)), 7'(x0 + rng.range(0, 1))}) + rng.range(-24'h060000, 24'h060000);
    if (rng.percent(5))
      depth = rng.range(-28'h100000, 28'h1100000);
    dzdx = rng.percent(60) ? 0 : rng.range(-4096, 4096);
    dzdy = rng.percent(60) ? 0 : rng.range(-4096, 4096);
    if (rng.percent(5)) begin
      dzdx = rng.range(-24'h7FFFFF, 24'h7FFFFF);
      dzdy = rng.range(-24'h7FFFFF, 24'h7FFFFF);
    end
    return make_primitive(rng.percent(5), func, write, x0, y0, x1, y1, 32'(depth * 16), 24'(dzdx), 24'(dzdy),
                          16'(rng.next32()));
  endfunction

  // A box of width global columns and height rows with a flat plane near its first tile:
  // width 4 and height 2 is a 2 x 2 window of own tiles in each unit.
  function automatic logic [127:0] global_box(int x0, int y0, int width, int height, logic [2:0] func);
    longint depth;
    depth = depth_near({6'(y0), 7'(x0)}) + rng.range(-24'h040000, 24'h040000);
    return make_primitive(0, func, 0, x0, y0, x0 + width - 1, y0 + height - 1, 32'(depth * 16), 24'd0, 24'd0,
                          16'(rng.next32()));
  endfunction

  typedef struct {
    int phases;
    int reloads_per_phase;
    int records_per_phase;
    int prim_gap;
    int burst_pct;          // share of records that end a burst with a pause
    int beat_gap;
    int ann_gap;
    int big_pct;
    int odd_pct;
    int write_pct;
    bit framing_errors;
    region_t region;
  } random_plan_t;

  // Phase k runs under epoch k, with reloads of epoch k or, once EPOCH k has left the
  // pair, of k + 1, of both parities in random order. EPOCH k + 1 ends the phase.
  function automatic void plan_random(random_plan_t plan);
    int reload_epoch[$];
    int done_needed;
    int dir;
    int epoch;
    logic [12:0] fresh[$];
    record_op_t op;
    for (int phase = 0; phase < plan.phases; phase++) begin
      dir = rng.range(1, 2);
      for (int i = 0; i < plan.reloads_per_phase; i++) begin
        epoch = (phase > 0 && phase + 1 < plan.phases && rng.percent(20)) ? phase + 1 : phase;
        if (fresh.size() == 0)
          for (int y = plan.region.y_lo; y <= plan.region.y_hi; y++)
            for (int x = plan.region.x_lo; x <= plan.region.x_hi; x++)
              fresh.insert(rng.range(0, fresh.size()), {6'(y), 7'(x)});
        add_reload(fresh.pop_front(), 4'(epoch), epoch > 0 ? epoch - 1 : 0, plan.ann_gap, plan.beat_gap,
                   plan.framing_errors, dir);
        reload_epoch.push_back(epoch);
      end
      for (int i = 0; i < plan.records_per_phase; i++) begin
        op.data = random_primitive(plan.region, 8, plan.big_pct, plan.odd_pct, plan.write_pct, dir);
        op.gap_pct = plan.prim_gap;
        op.pause = rng.percent(plan.burst_pct) ? rng.range(20, 120) : 0;
        op.probe = 0;
        // keep pace with the reloads, so that tests meet fresh summaries and reloads in flight
        op.needs_reloads_done = phase * plan.reloads_per_phase + (i * plan.reloads_per_phase) / plan.records_per_phase;
        record_ops.push_back(op);
      end
      if (phase + 1 < plan.phases) begin
        // reloads fourteen epochs behind must be in before the EPOCH
        done_needed = 0;
        foreach (reload_epoch[i])
          if (reload_epoch[i] <= phase + 1 - 14)
            done_needed = i + 1;
        op.data = make_epoch(4'(phase + 1), 123'({rng.next64(), rng.next64()}));
        op.gap_pct = plan.prim_gap;
        op.pause = 0;
        op.probe = 0;
        op.needs_reloads_done = done_needed;
        record_ops.push_back(op);
      end
    end
  endfunction

  // ==========================================================================
  // MACRO ACTIVITY
  // ==========================================================================

  // A root gate closes in the cycle after its work ends, so both units are idle two
  // edges after the bench's last step.
  localparam int IDLE_SETTLE_CYCLES = 2;

  task automatic open_idle_watch();
    idle_cycles(IDLE_SETTLE_CYCLES);
    if (macro_activity::count < macro_activity::MOST)
      fail($sformatf("%0d macro models attached, fewer than the 48 of both units", macro_activity::count));
    macro_activity::idle_faults = 0;
    macro_activity::first_idle_fault = "";
    macro_activity::idle_watch = 1;
  endtask

  task automatic close_idle_watch(string where);
    macro_activity::idle_watch = 0;
    if (macro_activity::idle_faults > 0)
      fail($sformatf("%s: %0d times an SRAM enabled or a queue macro clocked while idle, first %s",
                     where, macro_activity::idle_faults, macro_activity::first_idle_fault));
  endtask

  // ==========================================================================
  // WORKLOAD
  // ==========================================================================

  localparam int WORKLOAD_RELOADS = 40;
  localparam int RATE_WINDOW_CYCLES = 1000;
  localparam int LATENCY_SPECIFIED = 12;

  task automatic read_lanes(output int lanes);
    logic [31:0] params;
    lanes = 0;
    for (int unit = 0; unit < 2; unit++) begin
      reg_read(window(unit) + REG_PARAMS, params);
      if (params !== 32'd4)
        fail($sformatf("PARAMS of %s reads 0x%08h, expected four lanes", unit == EVEN ? "u_even" : "u_odd", params));
      lanes += params[3:0];
    end
  endtask

  // A stream of equal boxes from even columns, which take the same number of windows in
  // both units, passes at one record for that many cycles.
  localparam int WINDOW_RATE_CYCLES = 400;

  task automatic window_rate(int width, int height, int windows);
    int expected;
    for (int i = 0; i < WINDOW_RATE_CYCLES / windows + 200; i++)
      push_record(global_box(2 * rng.range(0, 60 - width / 2), rng.range(0, 63 - height), width, height, LESS));
    fork
      run_streams();
      begin
        wait (record_ops.size() < WINDOW_RATE_CYCLES / windows + 100);
        rate_records = 0;
        rate_from = cycle + 20;
        rate_to = rate_from + WINDOW_RATE_CYCLES;
        wait (cycle > rate_to);
        if (record_ops.size() == 0)
          fail("record stream ended before the window-rate measurement");
      end
    join
    drain();
    expected = WINDOW_RATE_CYCLES / windows;
    if (rate_records < expected - 1 || rate_records > expected + 1)
      fail($sformatf("%0d boxes of %0d x %0d tiles left in %0d cycles, expected %0d at %0d windows each",
                     rate_records, width, height, WINDOW_RATE_CYCLES, expected, windows));
  endtask

  task automatic run_workload();
    int lanes;
    int first_measured;
    int last_measured;
    int x0;
    int y0;
    real power_from;
    real power_to;
    bit used [8192];
    logic [12:0] tile;
    start_pair();
    collect_outputs = 1;
    deep_check = 0;
    read_lanes(lanes);
    figure("lanes", lanes);

    // Reload and cull together: tiles of both owners back to back on the one depth port
    // while 4 x 2 boxes stream in at full rate. This is the power window.
    for (int i = 0; i < WORKLOAD_RELOADS; i++) begin
      do
        tile = {6'(rng.range(0, 7)), 7'(rng.range(0, 31))};
      while (used[tile]);
      used[tile] = 1;
      push_reload(tile, 0, random_gen());
    end
    for (int i = 0; i < 64 * WORKLOAD_RELOADS + 100; i++)
      push_record(global_box(rng.range(0, 28), rng.range(0, 6), 4, 2, rng.percent(80) ? LESS : LEQUAL));
    first_measured = 8;
    last_measured = WORKLOAD_RELOADS - 4;
    fork
      run_streams();
      begin
        wait (beats_for >= 1 || beat_count > 0);
        power_from = $realtime;
        wait (beats_for >= WORKLOAD_RELOADS);
        power_to = $realtime;
        if (record_ops.size() == 0)
          fail("record stream ended before the reloads");
      end
    join
    figure("reload_cycles_per_tile", real'(reloads[last_measured - 1].last_beat - reloads[first_measured - 1].last_beat)
                                     / real'(last_measured - first_measured));
    figure("power_from_ns", power_from);
    figure("power_to_ns", power_to);
    drain();

    // Steady state without reloads and without backpressure: every record tests 2 x 2
    // own tiles of each unit, one record a cycle.
    for (int i = 0; i < RATE_WINDOW_CYCLES + 300; i++)
      push_record(global_box(rng.range(0, 28), rng.range(0, 6), 4, 2, rng.percent(80) ? LESS : GEQUAL), 1);
    fork
      run_streams();
      begin
        wait (record_ops.size() < 100 + RATE_WINDOW_CYCLES);
        rate_tiles = 0;
        rate_from = cycle + 50;
        rate_to = rate_from + RATE_WINDOW_CYCLES;
        wait (cycle > rate_to);
        if (record_ops.size() == 0)
          fail("record stream ended before the throughput window");
      end
    join
    figure("tests_per_kcycle", 1000.0 * real'(rate_tiles) / real'(RATE_WINDOW_CYCLES));
    if (rate_tiles != lanes * RATE_WINDOW_CYCLES)
      fail($sformatf("%0d tile tests in %0d cycles with %0d lanes, expected %0d",
                     rate_tiles, RATE_WINDOW_CYCLES, lanes, lanes * RATE_WINDOW_CYCLES));
    drain();

    // Boxes of several windows: the walker issues one window a cycle, in rows of windows
    // from the box origin, and takes the next record without a bubble.
    window_rate(4, 4, 2);
    window_rate(8, 2, 2);
    window_rate(8, 4, 4);

    // One at a time: every box of up to 2 x 2 own tiles in each unit, both alignments.
    for (int i = 0; i < 32; i++) begin
      push_record(global_box(rng.range(0, 28), rng.range(0, 6), 1 + i % 4, 1 + (i / 4) % 2,
                             rng.percent(50) ? LESS : GREATER), 1);
      run_streams();
      while (in_pair.size() > 0)
        @(negedge clk);
      idle_cycles(rng.range(0, 5));
    end
    if (latency_count == 0)
      fail("no latency measured");
    figure("cull_latency_cycles", latency_max);
    if (latency_max > LATENCY_SPECIFIED)
      fail($sformatf("%0d cycles from acceptance to alloc_valid, the specification gives %0d",
                     latency_max, LATENCY_SPECIFIED));
    check_counters("after the workload");

    open_idle_watch();
    idle_cycles(300);
    close_idle_watch("after the workload");
  endtask

  // ==========================================================================
  // IDLE
  // ==========================================================================

  task automatic run_idle();
    real power_from;
    start_pair();
    collect_outputs = 1;
    open_idle_watch();
    idle_cycles(200);
    power_from = $realtime;
    for (int i = 0; i < 2000; i++) begin
      @(negedge clk);
      if (alloc_valid !== 1'b0)
        fail("alloc_valid while idle");
      if (prim_ready !== 1'b1 || dep_ann_ready !== 1'b1 || dep_ready !== 1'b0)
        fail("ports not idle and ready: prim_ready and dep_ann_ready high, dep_ready low");
    end
    close_idle_watch("idle run");
    figure("power_from_ns", power_from);
    figure("power_to_ns", $realtime);
    reg_expect(REG_STATUS, 32'h2003, 32'hFFFF, "STATUS of u_even, idle");
    reg_expect(ODD_WINDOW + REG_STATUS, 32'h2003, 32'hFFFF, "STATUS of u_odd, idle");
    check_counters("idle");
  endtask

  // ==========================================================================
  // RANDOM
  // ==========================================================================

  bit streams_done = 0;

  task automatic background_ahb(bit toggle_ctrl);
    logic [31:0] status;
    int unit;
    while (!streams_done) begin
      idle_hcycles(rng.range(10, 120));
      if (streams_done)
        break;
      unit = rng.range(0, 1);
      if (toggle_ctrl && rng.percent(25)) begin
        reg_write(window(unit) + REG_CTRL, ({27'd0, ctrl_shadow[unit]} | CTRL_ENABLE) ^ (rng.percent(50) ? CTRL_CULL_OFF : CTRL_DW_PASS));
      end else begin
        reg_read(window(unit) + REG_STATUS, status);
        if (status[12:8] > 16)
          fail($sformatf("STATUS.RELOADS %0d above 16", status[12:8]));
        if (!status[0] || !status[1])
          fail($sformatf("STATUS 0x%08h lost SCRUB_DONE or READY in traffic", status));
      end
    end
  endtask

  task automatic run_random();
    random_plan_t plan;
    string mix;
    bit toggle_ctrl;
    mix = "mixed";
    if ($value$plusargs("mix=%s", mix)) begin
    end
    plan.region = '{x_lo: 8, x_hi: 23, y_lo: 20, y_hi: 25};
    plan.framing_errors = 1;
    toggle_ctrl = 0;
    if (mix == "wrap") begin
      // eighteen epochs, so that the epoch wraps and the pass clears old summaries, with
      // CULL_OFF and DW_PASS toggled in either unit and alloc_ready held low for long
      plan.region = '{x_lo: 8, x_hi: 15, y_lo: 20, y_hi: 21};
      plan.phases = 18;
      plan.reloads_per_phase = 4;
      plan.records_per_phase = 24;
      plan.prim_gap = 30;
      plan.burst_pct = 0;
      plan.beat_gap = 10;
      plan.ann_gap = 30;
      plan.big_pct = 4;
      plan.odd_pct = 2;
      plan.write_pct = 10;
      toggle_ctrl = 1;
      output_stall_pct = 20;
      output_hold_pct = 1;
    end else if (mix == "race") begin
      // two own tiles of each unit reloaded back to back under a steady stream of tests
      plan.region = '{x_lo: 8, x_hi: 11, y_lo: 20, y_hi: 20};
      plan.phases = 1;
      plan.reloads_per_phase = 48;
      plan.records_per_phase = 600;
      plan.prim_gap = 5;
      plan.burst_pct = 0;
      plan.beat_gap = 0;
      plan.ann_gap = 90;
      plan.big_pct = 0;
      plan.odd_pct = 0;
      plan.write_pct = 0;
      plan.framing_errors = 0;
      output_stall_pct = 10;
    end else begin
      // reloads of both parities interleaved, boxes over both, bursts at the primitive port
      plan.phases = 3;
      plan.reloads_per_phase = 30;
      plan.records_per_phase = 160;
      plan.prim_gap = 5;
      plan.burst_pct = 6;
      plan.beat_gap = 15;
      plan.ann_gap = 20;
      plan.big_pct = 5;
      plan.odd_pct = 3;
      plan.write_pct = 5;
      output_stall_pct = 30;
    end
    start_pair();
    collect_outputs = 1;
    plan_random(plan);
    streams_done = 0;
    fork
      begin
        run_streams();
        streams_done = 1;
      end
      background_ahb(toggle_ctrl);
    join
    output_hold_pct = 0;
    hold_left = 0;
    drain();
    output_stall_pct = 0;
    check_counters("after random traffic");
  endtask

  // ==========================================================================
  // REGISTERS
  // ==========================================================================

  function automatic string unit_name(int unit);
    return unit == EVEN ? "u_even" : "u_odd";
  endfunction

  task automatic expect_no_wait(bit write, logic [11:0] addr, logic [1:0] trans, bit sel, string what);
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    ahb_access(write, addr, 32'hFFFFFFFF, rdata, error, abandoned, 3'd2, trans, sel);
    if (ahb_results[0].wait_states != 0 || error)
      fail($sformatf("%s got %0d wait states, ERROR %0d", what, ahb_results[0].wait_states, error));
  endtask

  // Reset values and the CTRL rules of one unit, with the other unit's CTRL held at a
  // value of its own to show that nothing leaks across the windows.
  task automatic unit_registers(int unit, logic [31:0] other_ctrl);
    logic [11:0] base;
    logic [11:0] other;
    string name;
    base = window(unit);
    other = window(1 - unit);
    name = unit_name(unit);
    reg_expect(base + REG_ID, ID_VALUE, 32'hFFFFFFFF, {"ID of ", name});
    reg_expect(base + REG_CTRL, 0, 32'hFFFFFFFF, {"CTRL of ", name, " after reset"});
    reg_expect(base + REG_STATUS, 32'h2001, 32'hFFFFFFFF, {"STATUS of ", name, " after the scrub"});
    reg_expect(base + REG_ERROR, 0, 32'hFFFFFFFF, {"ERROR of ", name, " after reset"});
    for (logic [11:0] offset = REG_RECORDS; offset <= REG_STALLS; offset += 4)
      reg_expect(base + offset, 0, 32'hFFFFFFFF, $sformatf("counter 0x%03h of %s after reset", offset, name));
    reg_expect(base + REG_PARAMS, 4, 32'hFFFFFFFF, {"PARAMS of ", name});

    // read-only registers ignore writes
    reg_write(base + REG_ID, 32'h0);
    reg_write(base + REG_STATUS, 32'hFFFFFFFF);
    reg_write(base + REG_PARAMS, 32'h0);
    reg_expect(base + REG_ID, ID_VALUE, 32'hFFFFFFFF, {"ID after a write, ", name});
    reg_expect(base + REG_STATUS, 32'h2001, 32'hFFFFFFFF, {"STATUS after a write, ", name});
    reg_expect(base + REG_PARAMS, 4, 32'hFFFFFFFF, {"PARAMS after a write, ", name});

    // PARITY only while ENABLE was 0, unused bits read 0
    reg_write(base + REG_CTRL, 32'hFFFFFFF6);
    reg_expect(base + REG_CTRL, 32'h16, 32'hFFFFFFFF, {"CTRL with everything but ENABLE, ", name});
    reg_write(base + REG_CTRL, 32'h0);
    reg_write(base + REG_CTRL, CTRL_ENABLE | CTRL_PARITY);
    reg_expect(base + REG_CTRL, 32'h3, 32'hFFFFFFFF, {"CTRL enabled with PARITY, ", name});
    reg_write(base + REG_CTRL, CTRL_ENABLE | CTRL_DW_PASS);
    reg_expect(base + REG_CTRL, 32'hB, 32'hFFFFFFFF, {"CTRL keeps PARITY while enabled, ", name});
    reg_write(base + REG_CTRL, 32'h0);
    reg_expect(base + REG_CTRL, 32'h2, 32'hFFFFFFFF, {"CTRL keeps PARITY on the write that clears ENABLE, ", name});
    reg_write(base + REG_CTRL, 32'h0);
    reg_expect(base + REG_CTRL, 32'h0, 32'hFFFFFFFF, {"CTRL cleared, ", name});
    reg_expect(other + REG_CTRL, other_ctrl, 32'hFFFFFFFF, {"CTRL of the other unit while writing ", name});
  endtask

  task automatic run_ahb();
    ahb_transfer_t transfers[$];
    logic [31:0] expected[$];
    logic [31:0] value;
    logic [11:0] addr;
    tile_gen_t gen;

    start_pair(0);
    collect_outputs = 1;

    // every register of both windows
    reg_write(ODD_WINDOW + REG_CTRL, CTRL_CULL_OFF);
    unit_registers(EVEN, CTRL_CULL_OFF);
    reg_write(ODD_WINDOW + REG_CTRL, 32'h0);
    reg_write(REG_CTRL, CTRL_DW_PASS);
    unit_registers(ODD, CTRL_DW_PASS);
    reg_write(REG_CTRL, 32'h0);

    // Unmapped offsets in and above both windows answer ERROR and change nothing.
    reg_write(REG_CTRL, CTRL_PARITY);
    reg_write(ODD_WINDOW + REG_CTRL, CTRL_CULL_OFF);
    for (addr = 12'h028; addr <= 12'h0FC; addr += 4) begin
      expect_error(addr[2], addr, 3'd2, "unmapped offset in u_even's window");
      expect_error(addr[3], addr | ODD_WINDOW, 3'd2, "unmapped offset in u_odd's window");
    end
    for (int i = 0; i < 40; i++) begin
      addr = 12'(rng.range(12'h200, 12'hFFF)) & 12'hFFC;
      if (i < 8)
        addr = 12'h200 + 12'(i * 12'h080) + (i % 2 ? REG_CTRL : REG_ID);
      expect_error(i % 2, addr, 3'd2, "offset above 0x1FF");
    end
    for (int unit = 0; unit < 2; unit++) begin
      expect_error(1, window(unit) + REG_CTRL, 3'd0, "byte write");
      expect_error(0, window(unit) + REG_STATUS, 3'd1, "halfword read");
      expect_error(1, window(unit) + REG_CTRL + 2, 3'd2, "unaligned write");
      expect_no_wait(1, window(unit) + REG_CTRL, 2'b00, 1, "IDLE transfer");
      expect_no_wait(1, window(unit) + REG_CTRL, 2'b01, 1, "BUSY transfer");
      expect_no_wait(1, window(unit) + REG_CTRL, 2'b10, 0, "unselected transfer");
    end
    reg_expect(REG_CTRL, CTRL_PARITY, 32'hFFFFFFFF, "CTRL of u_even after the refused accesses");
    reg_expect(ODD_WINDOW + REG_CTRL, CTRL_CULL_OFF, 32'hFFFFFFFF, "CTRL of u_odd after the refused accesses");

    // Back-to-back accesses that alternate between the windows, with ERROR among them:
    // each response comes from the unit of its own address phase.
    transfers.delete();
    transfers.push_back(transfer(0, REG_CTRL));
    expected.push_back(CTRL_PARITY);
    transfers.push_back(transfer(0, ODD_WINDOW + REG_CTRL));
    expected.push_back(CTRL_CULL_OFF);
    transfers.push_back(transfer(1, ODD_WINDOW + REG_CTRL, CTRL_DW_PASS));
    expected.push_back(0);
    transfers.push_back(transfer(0, REG_CTRL));
    expected.push_back(CTRL_PARITY);
    transfers.push_back(transfer(0, 12'h228));
    expected.push_back(0);
    transfers.push_back(transfer(0, ODD_WINDOW + REG_CTRL));
    expected.push_back(CTRL_DW_PASS);
    transfers.push_back(transfer(0, ODD_WINDOW + REG_ID));
    expected.push_back(ID_VALUE);
    transfers.push_back(transfer(0, 12'h0FC));
    expected.push_back(0);
    transfers.push_back(transfer(0, REG_PARAMS));
    expected.push_back(4);
    transfers.push_back(transfer(1, REG_CTRL, CTRL_CULL_OFF));
    expected.push_back(0);
    transfers.push_back(transfer(0, ODD_WINDOW + REG_CTRL, 0, 2'b11));
    expected.push_back(CTRL_DW_PASS);
    transfers.push_back(transfer(0, REG_CTRL, 0, 2'b11));
    expected.push_back(CTRL_CULL_OFF);
    ahb_run(transfers);
    foreach (transfers[i]) begin
      bit bad;
      bad = !is_legal_access(transfers[i]);
      if (i >= ahb_results.size())
        fail("back-to-back accesses incomplete");
      else if (ahb_results[i].error != bad)
        fail($sformatf("back-to-back access %0d to 0x%03h: ERROR %0d, expected %0d", i, transfers[i].addr,
                       ahb_results[i].error, bad));
      else if (!bad && !transfers[i].write && ahb_results[i].rdata !== expected[i])
        fail($sformatf("back-to-back read %0d of 0x%03h: 0x%08h, expected 0x%08h", i, transfers[i].addr,
                       ahb_results[i].rdata, expected[i]));
    end
    reg_write(REG_CTRL, 32'h0);
    reg_write(ODD_WINDOW + REG_CTRL, 32'h0);

    // Traffic that sets every ERROR bit but FOREIGN in each unit and moves every counter.
    enable_units();
    gen = flat_gen(24'h300000);
    push_reload({6'd3, 7'd4}, 0, gen);                       // written in u_even
    push_reload({6'd3, 7'd5}, 0, flat_gen(24'h300000));      // written in u_odd
    push_reload({6'd4, 7'd4}, 2, flat_gen(24'h300000));      // stale in u_even
    gen = flat_gen(24'h300000);
    gen.short_last = 1;
    push_reload({6'd5, 7'd7}, 0, gen);                       // LAST in u_odd
    push_reload({6'd6, 7'd9}, 2, flat_gen(24'h300000));      // stale in u_odd
    run_streams();
    drain();
    for (int i = 0; i < 12; i++)
      push_record(global_box(rng.range(2, 6), rng.range(2, 5), rng.range(1, 4), rng.range(1, 2), LESS));
    push_record(make_primitive(0, LESS, 0, 6, 3, 4, 3, 0, 0, 0, 16'h0BAD));
    push_record(make_epoch(4'd0, 123'(rng.next64())));
    run_streams();
    drain();
    check_counters("after the error traffic");
    for (int unit = 0; unit < 2; unit++) begin
      reg_write(window(unit) + REG_ERROR, ERR_LAST | ERR_BBOX);
      expected_errors[unit] &= ~(ERR_LAST | ERR_BBOX);
      reg_expect(window(unit) + REG_ERROR, {28'd0, expected_errors[unit]}, 32'hFFFFFFFF,
                 {"ERROR after clearing LAST and BBOX, ", unit_name(unit)});
      reg_expect(window(1 - unit) + REG_ERROR, {28'd0, expected_errors[1 - unit]}, 32'hFFFFFFFF,
                 {"ERROR of the other unit, ", unit_name(1 - unit)});
    end

    // each counter cleared alone, in one unit at a time
    for (int unit = 0; unit < 2; unit++)
      for (logic [11:0] offset = REG_RECORDS; offset <= REG_STALLS; offset += 4) begin
        reg_write(window(unit) + offset, 32'hFFFFFFFF);
        check_counters($sformatf("after a write to counter 0x%03h of %s", offset, unit_name(unit)));
      end

    // COUNT_HOLD in u_odd alone: its counters stand still while u_even's count
    reg_write(ODD_WINDOW + REG_CTRL, CTRL_ENABLE | CTRL_COUNT_HOLD);
    push_reload({6'd3, 7'd5}, 0, flat_gen(24'h200000));
    push_reload({6'd3, 7'd4}, 0, flat_gen(24'h200000));
    run_streams();
    drain();
    for (int i = 0; i < 8; i++)
      push_record(global_box(rng.range(2, 6), 3, 4, 1, LESS));
    run_streams();
    drain();
    check_counters("with COUNT_HOLD in u_odd");
    reg_write(ODD_WINDOW + REG_CTRL, CTRL_ENABLE);
    for (int i = 0; i < 8; i++)
      push_record(global_box(rng.range(2, 6), 3, 4, 1, GREATER));
    run_streams();
    drain();
    check_counters("after COUNT_HOLD");

    // STATUS: epoch and flags, the same in both units
    push_record(make_epoch(4'd5, 123'(rng.next64())));
    push_record(make_primitive(0, LESS, 1, 10, 10, 11, 10, 0, 0, 0, 16'h1));
    run_streams();
    drain();
    for (int unit = 0; unit < 2; unit++)
      reg_expect(window(unit) + REG_STATUS, 32'hA053, 32'hFFFB, {"STATUS after EPOCH 5 and a LESS depth write, ", unit_name(unit)});
    push_record(make_primitive(0, GREATER, 1, 10, 10, 11, 10, 0, 0, 0, 16'h2));
    run_streams();
    drain();
    for (int unit = 0; unit < 2; unit++)
      reg_expect(window(unit) + REG_STATUS, 32'hE053, 32'hFFFB, {"STATUS after a GREATER depth write, ", unit_name(unit)});
    check_counters("at the end");
  endtask

  // ==========================================================================
  // ENABLE AND PARITY
  // ==========================================================================

  // The inputs are offered for a while, and nothing may be taken: the ready rules fail
  // on any handshake, and the offers must still be pending at the end. Once both units have
  // been enabled the announce port is open, and the announce, of a tile of u_even, must then
  // be taken once while its beats wait for u_even.
  task automatic offer_while_closed(string where, int cycles, bit announce_open = 0);
    logic [12:0] tile;
    tile_op_t data;
    bit announced;
    tile = {6'd2, 7'(2 * rng.range(0, 7))};
    data.gen = random_gen();
    data.no_last = 0;
    data.gap_pct = 0;
    data.with_announce = 0;
    announced = 0;
    @(negedge clk);
    prim_valid = 1;
    prim_data = global_box(4, 2, 4, 2, LESS);
    dep_ann_valid = 1;
    dep_ann_tile = tile;
    dep_ann_epoch = 0;
    dep_ann_func = LESS;
    dep_valid = 1;
    dep_data = tile_beat(data.gen, 0);
    dep_last = 0;
    for (int i = 0; i < cycles; i++) begin
      if (prim_ready === 1'b1 || dep_ready === 1'b1 || (!announce_open && dep_ann_ready === 1'b1)) begin
        fail($sformatf("a transfer was taken %s", where));
        break;
      end
      if (dep_ann_valid && dep_ann_ready === 1'b1) begin
        note_announce(tile, 0, LESS, cycle + 1);
        tile_ops.push_back(data);
        last_gen[tile] = data.gen;
        has_gen[tile] = 1;
        announced = 1;
      end
      @(negedge clk);
      if (announced)
        dep_ann_valid = 0;
    end
    if (announce_open && !announced)
      fail($sformatf("the announce was not taken %s", where));
    prim_valid = 0;
    dep_ann_valid = 0;
    dep_valid = 0;
  endtask

  task automatic traffic_both(int records, int reloads_count, int stall_pct);
    region_t region;
    region = '{x_lo: 0, x_hi: 15, y_lo: 0, y_hi: 3};
    for (int i = 0; i < reloads_count; i++)
      add_reload({6'(rng.range(0, 3)), 7'(rng.range(0, 15))}, current_epoch, 0, 30, 5, 0);
    for (int i = 0; i < records; i++) begin
      record_op_t op;
      op.data = random_primitive(region, 4, 3, 2, 0, 1);
      op.gap_pct = 20;
      op.pause = 0;
      op.probe = 0;
      op.needs_reloads_done = 0;
      record_ops.push_back(op);
    end
    output_stall_pct = stall_pct;
    run_streams();
    drain();
    output_stall_pct = 0;
  endtask

  task automatic run_enable();
    logic [31:0] status;
    start_pair(0);
    collect_outputs = 1;

    // Closed until both units are enabled, whichever comes first. The announce port then
    // stays open, and the announce's beats follow once u_even is enabled again.
    offer_while_closed("with neither unit enabled", 60);
    reg_write(REG_CTRL, CTRL_ENABLE);
    offer_while_closed("with only u_even enabled", 60);
    reg_write(REG_CTRL, 32'h0);
    reg_write(ODD_WINDOW + REG_CTRL, CTRL_ENABLE | CTRL_PARITY);
    offer_while_closed("with only u_odd enabled", 60, 1);
    reg_write(REG_CTRL, CTRL_ENABLE);
    traffic_both(60, 6, 20);
    check_counters("after the first enable");

    // ENABLE cleared in mid-traffic, in one unit and then the other
    for (int unit = 0; unit < 2; unit++) begin
      for (int i = 0; i < 4; i++)
        add_reload({6'(rng.range(0, 3)), 7'(2 * rng.range(0, 7) + i % 2)}, current_epoch, 0, 40, 10, 0);
      for (int i = 0; i < 200; i++)
        push_record(random_primitive('{x_lo: 0, x_hi: 15, y_lo: 0, y_hi: 3}, 4, 3, 2, 0, 1), 0, 10);
      output_stall_pct = 20;
      fork
        run_streams();
        begin
          idle_cycles(rng.range(60, 200));
          reg_write(window(unit) + REG_CTRL, unit == ODD ? CTRL_PARITY : 32'h0);
          idle_cycles(ENABLE_SETTLE_CYCLES);
          reg_read(window(unit) + REG_STATUS, status);
          if (status[1])
            fail($sformatf("STATUS.READY of %s with ENABLE cleared", unit_name(unit)));
          idle_cycles(150);
          reg_write(window(unit) + REG_CTRL, CTRL_ENABLE | (unit == ODD ? CTRL_PARITY : 32'h0));
        end
      join
      drain();
      output_stall_pct = 0;
      check_counters($sformatf("after ENABLE of %s was cleared in traffic", unit_name(unit)));
    end

    // Beats need only their own unit: with u_odd disabled, u_even's tiles still load.
    push_reload({6'd1, 7'd2}, current_epoch, flat_gen(24'h500000));
    push_reload({6'd1, 7'd4}, current_epoch, flat_gen(24'h500000));
    fork
      drive_announces();
    join
    idle_cycles(4);
    reg_write(ODD_WINDOW + REG_CTRL, CTRL_PARITY);
    fork
      drive_beats();
    join
    reg_write(ODD_WINDOW + REG_CTRL, CTRL_ENABLE | CTRL_PARITY);
    drain();

    // a unit set to the wrong parity: u_odd takes odd columns' reloads as foreign and
    // tests the even columns, so odd columns' bits are 0
    start_pair(1, 0, 0);
    collect_outputs = 1;
    traffic_both(80, 8, 10);
    check_counters("with u_odd set to parity 0");
    if (!expected_errors[ODD][0] || expected_errors[EVEN][0])
      fail("the wrong-parity traffic had no foreign reload in u_odd");
    start_pair(1, 1, 1);
    collect_outputs = 1;
    traffic_both(80, 8, 10);
    check_counters("with u_even set to parity 1");
    if (!expected_errors[EVEN][0] || expected_errors[ODD][0])
      fail("the wrong-parity traffic had no foreign reload in u_even");
  endtask

  // ==========================================================================
  // RESETS
  // ==========================================================================

  // The inputs stay offered through a reset and into the first cycle after it.
  task automatic offer_everything();
    prim_valid = 1;
    prim_data = global_box(rng.range(0, 12), rng.range(0, 3), 4, 2, LESS);
    dep_ann_valid = 1;
    dep_ann_tile = {6'(rng.range(0, 3)), 7'(rng.range(0, 15))};
    dep_ann_epoch = 0;
    dep_ann_func = LESS;
    dep_valid = 1;
    dep_data = '1;
    dep_last = 0;
  endtask

  task automatic withdraw_offer();
    prim_valid = 0;
    dep_ann_valid = 0;
    dep_valid = 0;
  endtask

  // After a core reset: the offer stays up from the first edge after the release until
  // both units are enabled, and is then taken as the first transfer of each stream.
  task automatic recover_core(string where);
    logic [31:0] value;
    logic [127:0] record;
    logic [12:0] tile;
    record = prim_data;
    tile = dep_ann_tile;
    for (int unit = 0; unit < 2; unit++) begin
      read_after_release(window(unit) + REG_CTRL, value);
      if (value !== 32'h0)
        fail($sformatf("CTRL of %s 0x%08h after the core reset %s", unit_name(unit), value, where));
      ctrl_resolved(unit, 0);
    end
    wait_scrub();
    for (int unit = 0; unit < 2; unit++) begin
      reg_expect(window(unit) + REG_ERROR, 0, 32'hFFFFFFFF, {"ERROR after the core reset ", where});
      reg_expect(window(unit) + REG_RECORDS, 0, 32'hFFFFFFFF, {"RECORDS after the core reset ", where});
      reg_expect(window(unit) + REG_RELOADS, 0, 32'hFFFFFFFF, {"RELOADS after the core reset ", where});
      reg_expect(window(unit) + REG_STATUS, 32'h2001, 32'hFFFF, {"STATUS after the core reset ", where});
    end
    withdraw_offer();
    enable_units();
    output_blocked = 0;
    push_record(record);
    push_reload(tile, 0, random_gen());
    run_streams();
    drain();
  endtask

  // Random traffic of both parities until abort_streams, with backpressure.
  task automatic background_traffic(int records);
    for (int i = 0; i < records; i++)
      push_record(random_primitive('{x_lo: 0, x_hi: 15, y_lo: 0, y_hi: 3}, 4, 3, 2, 3, 1), 0, 10);
    for (int i = 0; i < records / 20; i++)
      add_reload({6'(rng.range(0, 3)), 7'(rng.range(0, 15))}, 0, 0, 20, 5, 0);
    run_streams();
  endtask

  // The AHB accesses that start in each of the first four hclk cycles after hresetn is
  // released, to each unit, read the unit's own CTRL or write it and read it back.
  task automatic accesses_after_bus_release();
    logic [31:0] value;
    logic [31:0] target;
    bit error;
    bit abandoned;
    real phase;
    for (int trial = 0; trial < 16; trial++) begin
      int unit;
      int k;
      string where;
      unit = trial % 2;
      k = 1 + (trial / 2) % 4;
      phase = 0.1 * rng.range(1, 24);
      where = $sformatf("to %s in hclk cycle %0d after the release, %0.1f ns after an edge", unit_name(unit), k, phase);
      hresetn = 0;
      #(RESET_MIN_NS);
      @(posedge hclk);
      #(phase);
      hresetn = 1;
      repeat (k - 1)
        @(negedge hclk);
      #0.1;
      target = {27'd0, ctrl_shadow[unit]} ^ CTRL_DW_PASS;
      if (trial >= 8) begin
        ahb_access(1, window(unit) + REG_CTRL, target, value, error, abandoned);
        if (error || abandoned)
          fail({"CTRL write ", where, " did not get OKAY"});
        reg_expect(window(unit) + REG_CTRL, target, 32'hFFFFFFFF, {"CTRL after a write ", where});
      end else begin
        ahb_access(0, window(unit) + REG_CTRL, 0, value, error, abandoned);
        if (error || abandoned || value !== {27'd0, ctrl_shadow[unit]})
          fail($sformatf("CTRL read %s: 0x%08h, ERROR %0d, expected 0x%08h", where, value, error, ctrl_shadow[unit]));
      end
      reg_expect(window(1 - unit) + REG_CTRL, {27'd0, ctrl_shadow[1 - unit]}, 32'hFFFFFFFF,
                 {"CTRL of the other unit after an access ", where});
    end
  endtask

  // The slaves take rst_n through two flops of their own, so from the third hclk edge after
  // the pin falls an access gets the two-cycle ERROR without a wait state. The pin falls
  // just before an hclk edge, and the core's own two edges end after it.
  task automatic error_from_third_edge(int unit);
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    longint fall_hcycle;
    drain();
    @(posedge hclk);
    #(HCLK_PERIOD - 0.3);
    fork
      pulse_resets(1, 0, RESET_MIN_NS);
      begin
        fall_hcycle = hcycle;
        #(HCLK_PERIOD);
        ahb_access(0, window(unit) + REG_ID, 0, rdata, error, abandoned);
        if (ahb_results[0].start_hcycle != fall_hcycle + 3)
          fail($sformatf("access placed at hclk edge %0d after the core reset, not the third",
                         ahb_results[0].start_hcycle - fall_hcycle));
        else if (!error || ahb_results[0].wait_states != 1)
          fail($sformatf("access to %s at the third hclk edge of the core reset: ERROR %0d after %0d cycles, expected the two-cycle ERROR",
                         unit_name(unit), error, ahb_results[0].wait_states + 1));
      end
    join
    for (int u = 0; u < 2; u++) begin
      read_after_release(window(u) + REG_CTRL, rdata);
      ctrl_resolved(u, rdata);
    end
    wait_scrub();
    enable_units();
  endtask

  task automatic run_reset(bit core, bit bus);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] target;
    bit error;
    bit abandoned;
    bit traffic_stopped;
    start_pair();
    collect_outputs = 1;
    output_stall_pct = 20;

    for (int step = 0; step < 4; step++) begin
      string where;
      where = $sformatf("in mid-traffic, step %0d", step);
      traffic_stopped = 0;
      fork
        begin
          background_traffic(300);
          traffic_stopped = 1;
        end
        begin
          idle_cycles(rng.range(120, 400));
          if (core) begin
            // Outputs back up behind alloc_ready, then the streams give way to an offer
            // on every input that stays up through the reset and after it.
            output_blocked = 1;
            idle_cycles(rng.range(20, 60));
            abort_streams = 1;
            wait (traffic_stopped);
            offer_everything();
            #(0.1 * rng.range(0, 8));
            fork
              pulse_resets(1, bus, RESET_MIN_NS);
              begin
                // refused while the core is in reset, and never applied
                #(12.0);
                ahb_access(1, window(step % 2) + REG_CTRL, CTRL_ENABLE | CTRL_CULL_OFF, value, error, abandoned);
                if (!error && !abandoned)
                  fail({"CTRL write during the core reset got OKAY ", where});
              end
            join
          end else begin
            // an AHB reset during a CTRL write of either unit, the core's records flowing
            fork
              begin
                int unit;
                unit = step % 2;
                old_value = {27'd0, ctrl_shadow[unit]};
                target = old_value ^ CTRL_CULL_OFF;
                ahb_access(1, window(unit) + REG_CTRL, target, value, error, abandoned);
              end
              begin
                idle_hcycles(rng.range(1, 4));
                #(0.1 * rng.range(0, 24));
                pulse_resets(0, 1, RESET_MIN_NS);
              end
            join
          end
        end
      join
      if (core) begin
        recover_core(where);
        output_blocked = 0;
        drain();
      end else begin
        drain();
        // the abandoned write landed or not, and is never repeated
        reg_read(window(step % 2) + REG_CTRL, value);
        if (value !== old_value && value !== target)
          fail($sformatf("CTRL 0x%08h after the AHB reset %s, expected 0x%08h or 0x%08h", value, where, old_value, target));
        ctrl_resolved(step % 2, value);
        reg_write(window(step % 2) + REG_CTRL, old_value);
        idle_cycles(60);
        reg_expect(window(step % 2) + REG_CTRL, old_value, 32'hFFFFFFFF, {"CTRL after the AHB reset, a write replayed ", where});
        ctrl_resolved(step % 2, old_value);
      end
    end

    if (bus && !core)
      accesses_after_bus_release();
    if (core && !bus) begin
      error_from_third_edge(EVEN);
      error_from_third_edge(ODD);
    end

    // both resets apart and overlapping
    if (core && bus) begin
      offer_everything();
      fork
        pulse_resets(1, 0, RESET_MIN_NS + 7.3);
        begin
          #11.1;
          pulse_resets(0, 1, RESET_MIN_NS);
        end
      join
      recover_core("after overlapping resets");
    end

    output_stall_pct = 10;
    fork
      background_traffic(100);
    join
    drain();
    output_stall_pct = 0;
    check_counters("at the end");
  endtask

  // ==========================================================================
  // CASES
  // ==========================================================================

  // Case files that the pair model writes, in the unit's format, with one more operation:
  // an access that must end with ERROR.
  localparam int CASE_WORDS = 16384;
  logic [255:0] case_words [0:CASE_WORDS-1];

  typedef struct {
    logic [7:0] op;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] care;
  } reg_op_t;

  typedef struct {
    logic [191:0] data;
    logic [63:0] any_mask;
  } expect_op_t;

  reg_op_t reg_ops[$];
  expect_op_t expect_ops[$];

  function automatic void compare_expected(logic [191:0] out);
    expect_op_t expected;
    if (expect_ops.size() == 0) begin
      fail($sformatf("output record %048h not expected by the case", out));
      return;
    end
    expected = expect_ops.pop_front();
    if ((out | {expected.any_mask, 128'd0}) !== (expected.data | {expected.any_mask, 128'd0}))
      fail($sformatf("output %048h, the model expects %048h (any %016h)", out, expected.data, expected.any_mask));
  endfunction

  task automatic drive_reg_ops();
    reg_op_t op;
    logic [31:0] data;
    bit error;
    bit abandoned;
    while (reg_ops.size() > 0) begin
      op = reg_ops.pop_front();
      case (op.op)
        8'h01: reg_write(op.addr, op.data);
        8'h02: begin
          reg_read(op.addr, data);
          if ((data & op.care) !== (op.data & op.care))
            fail($sformatf("case read of 0x%03h: 0x%08h, the model gives 0x%08h (care 0x%08h)",
                           op.addr, data, op.data, op.care));
        end
        default: expect_error(op.data[0], op.addr, 3'd2, "case access the model refuses");
      endcase
    end
  endtask

  function automatic string cases_folder();
    string folder;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases/pair";
    return folder;
  endfunction

  task automatic run_case(string name);
    string path;
    logic [255:0] word;
    int pc;
    int depth_gap;
    int prim_gap;
    bit finished;
    tile_op_t data;
    announce_op_t ann;
    reg_op_t op;
    path = {cases_folder(), "/", name, ".mem"};
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = {8'hFF, 248'd0};
    $readmemh(path, case_words);
    if (case_words[0][255:248] === 8'hFF) begin
      fail($sformatf("case %s: no words read from %s", name, path));
      return;
    end
    $display("case %s", name);
    start_pair(0);
    collect_outputs = 1;
    check_against_expect = 1;
    pc = 0;
    depth_gap = 0;
    prim_gap = 0;
    finished = 0;
    while (!finished && errors == 0) begin
      clear_streams();
      reg_ops.delete();
      expect_ops.delete();
      forever begin
        if (pc >= CASE_WORDS) begin
          fail($sformatf("case %s has no END", name));
          finished = 1;
          break;
        end
        word = case_words[pc];
        pc++;
        case (word[255:248])
          8'h00: begin
            finished = 1;
            break;
          end
          8'h01, 8'h02: begin
            op.op = word[255:248];
            op.addr = word[43:32];
            op.data = word[31:0];
            op.care = word[75:44];
            reg_ops.push_back(op);
          end
          8'h0C: begin
            op.op = word[255:248];
            op.addr = word[11:0];
            op.data = {31'd0, word[12]};
            op.care = 0;
            reg_ops.push_back(op);
          end
          8'h03: begin
            ann.tile = word[12:0];
            ann.epoch = word[16:13];
            ann.func = word[19:17];
            ann.gap_pct = depth_gap;
            ann.needs_epoch_left = 0;
            announce_ops.push_back(ann);
          end
          8'h04: begin
            data.gen.base = word[23:0];
            data.gen.slope_x = word[47:24];
            data.gen.slope_y = word[71:48];
            data.gen.seed = word[103:72];
            data.gen.noise_bits = word[108:104];
            data.gen.short_last = word[109];
            data.no_last = 0;
            data.gap_pct = depth_gap;
            tile_ops.push_back(data);
          end
          8'h05: push_record(word[127:0], 0, prim_gap);
          8'h06: expect_ops.push_back('{data: word[191:0], any_mask: 64'd0});
          8'h07: begin
            if (expect_ops.size() == 0)
              fail($sformatf("case %s: EXPECT_ANY without an EXPECT at word %0d", name, pc - 1));
            else
              expect_ops[expect_ops.size() - 1].any_mask = word[63:0];
          end
          8'h08: break;
          8'h09: begin
            prim_gap = word[7:0];
            output_stall_pct = word[15:8];
            depth_gap = word[23:16];
          end
          default: begin
            fail($sformatf("case %s: unknown operation 0x%02h at word %0d", name, word[255:248], pc - 1));
            finished = 1;
            break;
          end
        endcase
      end
      fork
        run_streams();
        drive_reg_ops();
      join
      drain();
      if (expect_ops.size() > 0)
        fail($sformatf("case %s: %0d expected records never came", name, expect_ops.size()));
      output_stall_pct = 0;
    end
    check_against_expect = 0;
  endtask

  task automatic run_cases();
    int handle;
    string line;
    string name;
    string names[$];
    handle = $fopen({cases_folder(), "/cases.list"}, "r");
    if (handle == 0) begin
      fail({cases_folder(), "/cases.list cannot be read"});
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      name = "";
      for (int i = 0; i < line.len(); i++)
        if (line[i] != 8'd32 && line[i] != 8'd9 && line[i] != 8'd10 && line[i] != 8'd13)
          name = {name, string'(line[i])};
      if (name.len() > 0 && name[0] != "#")
        names.push_back(name);
    end
    $fclose(handle);
    if (names.size() == 0)
      fail("no directed cases listed");
    foreach (names[i]) begin
      run_case(names[i]);
      if (errors > 0) begin
        $display("case %s failed", names[i]);
        break;
      end
    end
  endtask

  // ==========================================================================
  // DIRECTED
  // ==========================================================================

  task automatic settle_streams();
    run_streams();
    drain();
  endtask

  function automatic longint floor_div16(longint value);
    return value >= 0 ? value / 16 : -((-value + 15) / 16);
  endfunction

  // Plane offsets at the corners of quadrant q of window tile (dx, dy), without z0.
  function automatic void corner_range(int dzdx, int dzdy, int px0, int py0, int span,
                                       output longint low, output longint high);
    longint value;
    low = 64'sh7FFFFFFFFFFFFFFF;
    high = -64'sh7FFFFFFFFFFFFFFF;
    for (int c = 0; c < 4; c++) begin
      value = longint'(dzdx) * (px0 + span * (c & 1)) + longint'(dzdy) * (py0 + span * (c >> 1));
      if (value < low)
        low = value;
      if (value > high)
        high = value;
    end
  endfunction

  // The z0 at which a primitive's test of window tile (dx, dy) turns from survival to
  // cull: for LESS and LEQUAL the least culling z0, for GREATER and GEQUAL the greatest.
  // Returns 0 when no z0 in range culls.
  function automatic bit edge_z0(logic [2:0] func, logic [63:0] summary, int dzdx, int dzdy, int dx, int dy,
                                 output longint z0);
    longint need;
    longint low;
    longint high;
    longint bound;
    if (func == LESS || func == LEQUAL) begin
      need = -64'sh7FFFFFFFFFFFFFFF;
      for (int q = 0; q < 4; q++) begin
        if (summary[12 * q +: 12] == 12'hFFF)
          return 0;
        corner_range(dzdx, dzdy, 32 * dx + 16 * (q & 1), 32 * dy + 16 * (q >> 1), 16, low, high);
        bound = (longint'(summary[12 * q +: 12]) << 20) + TOLERANCE - low;
        if (bound > need)
          need = bound;
      end
      // LESS culls from 16 z0 >= need, LEQUAL from 16 z0 > need
      z0 = func == LESS ? -floor_div16(-need) : floor_div16(need) + 1;
    end else begin
      corner_range(dzdx, dzdy, 32 * dx, 32 * dy, 32, low, high);
      bound = (longint'(summary[63:48]) << 16) - TOLERANCE - high;
      // GREATER culls up to 16 z0 <= bound, GEQUAL up to 16 z0 < bound
      z0 = func == GREATER ? floor_div16(bound) : -floor_div16(-bound) - 1;
    end
    return z0 > -64'sd2147483640 && z0 < 64'sd2147483640;
  endfunction

  // Primitives right at and beside the cull boundary of each tile of a block, with the
  // tile at every place in its box, so that every lane's arithmetic decides.
  task automatic boundary_sweep(int x_lo, int y_lo, logic [2:0] direction_func, int count);
    logic [12:0] tile;
    logic [63:0] summary;
    logic [2:0] func;
    longint z0;
    int dzdx;
    int dzdy;
    int dx;
    int dy;
    int x;
    int y;
    for (int row = y_lo; row < y_lo + 2; row++)
      for (int column = x_lo; column < x_lo + 8; column++)
        push_reload({6'(row), 7'(column)}, current_epoch, random_gen(), direction_func);
    settle_streams();
    for (int i = 0; i < count; i++) begin
      x = x_lo + rng.range(0, 7);
      y = y_lo + rng.range(0, 1);
      tile = {6'(y), 7'(x)};
      summary = tile_summary(last_gen[tile]);
      if (direction_func == LESS)
        func = rng.percent(50) ? LESS : LEQUAL;
      else
        func = rng.percent(50) ? GREATER : GEQUAL;
      case (rng.range(0, 3))
        0: begin
          dzdx = 0;
          dzdy = 0;
        end
        1: begin
          dzdx = rng.range(-4096, 4096);
          dzdy = rng.range(-4096, 4096);
        end
        2: begin
          dzdx = rng.range(-24'h3FFFF, 24'h3FFFF);
          dzdy = rng.range(-24'h3FFFF, 24'h3FFFF);
        end
        default: begin
          dzdx = rng.range(-24'h7FFFFF, 24'h7FFFFF);
          dzdy = rng.range(-300, 300);
        end
      endcase
      dx = rng.range(0, 3) < 2 ? 0 : rng.range(0, 3);
      dy = rng.range(0, 1);
      if (x - dx < 0)
        dx = x;
      if (y - dy < 0)
        dy = 0;
      if (!edge_z0(func, summary, dzdx, dzdy, dx, dy, z0))
        continue;
      for (int step = -1; step <= 1; step++)
        push_record(make_primitive(0, func, 0, x - dx, y - dy, x - dx + rng.range(dx, 3), y - dy + rng.range(dy, 1),
                                   32'(z0 + step), 24'(dzdx), 24'(dzdy), 16'(i)));
    end
    settle_streams();
  endtask

  // Boxes of every size up to 8 x 8 at both alignments over tiles of distinct depths, so
  // that each tile of a window decides on its own.
  task automatic window_sweep(int x_lo, int y_lo);
    longint depth;
    for (int y = y_lo; y < y_lo + 4; y++)
      for (int x = x_lo; x < x_lo + 10; x++)
        push_reload({6'(y), 7'(x)}, current_epoch, flat_gen(24'(rng.range(24'h100000, 24'hE00000))), LESS);
    settle_streams();
    for (int width = 1; width <= 8; width++)
      for (int height = 1; height <= 4; height++)
        for (int corner = 0; corner < 4; corner++) begin
          depth = rng.range(24'h200000, 24'hE00000);
          push_record(make_primitive(0, rng.percent(50) ? LESS : LEQUAL, 0, x_lo + corner % 2, y_lo + corner / 2,
                                     x_lo + corner % 2 + width - 1, y_lo + corner / 2 + height - 1,
                                     32'(depth * 16), 24'(rng.range(-512, 512)), 24'(rng.range(-512, 512)),
                                     16'(width * 16 + height)));
        end
    settle_streams();
    // Every shape up to 8 x 8 where no tile holds a summary: every tile tested, none culled,
    // and TESTS exact in both units.
    for (int unit = 0; unit < 2; unit++)
      reg_write(window(unit) + REG_TESTS, 0);
    for (int width = 1; width <= 9; width++)
      for (int height = 1; height <= 9; height++)
        push_record(make_primitive(0, GREATER, 0, 60 + width % 2, 40 + height % 2, 60 + width % 2 + width - 1,
                                   40 + height % 2 + height - 1, 32'h10000, 24'd0, 24'd0, 16'(width * 16 + height)));
    settle_streams();
    for (int unit = 0; unit < 2; unit++) begin
      if (tests_min[unit] != tests_max[unit])
        fail("the shapes left TESTS open");
      reg_expect(window(unit) + REG_TESTS, tests_min[unit], 32'hFFFFFFFF, {"TESTS over every shape, ", unit_name(unit)});
    end
  endtask

  // A reload in flight at the unit that owns the tile keeps its old summary from being used:
  // the tile survives untested until the new summary is written.
  task automatic in_flight_sweep();
    logic [12:0] tiles[$];
    for (int i = 0; i < 8; i++)
      tiles.push_back({6'(30 + i / 4 + 2 * (i % 2)), 7'(70 + i % 4 + 4 * (i / 4))});
    foreach (tiles[i])
      push_reload(tiles[i], current_epoch, flat_gen(24'h100000), LESS);
    settle_streams();
    foreach (tiles[i])
      push_record(make_primitive(0, LESS, 0, tiles[i][6:0], tiles[i][12:7], tiles[i][6:0], tiles[i][12:7],
                                 32'(24'h800000 * 16), 24'd0, 24'd0, 16'(i)));
    settle_streams();
    // the announces go ahead alone, and the beats wait until the records have left
    foreach (tiles[i])
      push_reload(tiles[i], current_epoch, flat_gen(24'hF00000), LESS);
    foreach (tiles[i])
      for (int k = 0; k < 5; k++)
        push_record(make_primitive(0, LESS, 0, tiles[i][6:0] - k % 2, tiles[i][12:7] - (k >= 3 ? k - 2 : 0),
                                   tiles[i][6:0] + k / 2, tiles[i][12:7] + (k == 2 ? 1 : 0),
                                   32'(24'h800000 * 16), 24'd0, 24'd0, 16'(i)));
    depth_held = 1;
    drive_announces();
    drain();
    drive_records();
    drain();
    depth_held = 0;
    drive_beats();
    drain();
    foreach (tiles[i])
      push_record(make_primitive(0, LESS, 0, tiles[i][6:0], tiles[i][12:7], tiles[i][6:0], tiles[i][12:7],
                                 32'(24'hF80000 * 16), 24'd0, 24'd0, 16'(i)));
    settle_streams();
  endtask

  // The announce of a tile of the other parity taken in the cycle of the last beat of the
  // only reload waiting for beats, in both orders: the new tile's beats must reach its own
  // unit, and one-tile primitives then cull on both tiles.
  task automatic announce_with_last_beat();
    logic [12:0] first;
    logic [12:0] second;
    for (int parity = 0; parity < 2; parity++) begin
      first = {6'd60, 7'(100 + 3 * parity)};
      second = {6'd60, 7'(101 + parity)};
      push_reload(first, current_epoch, flat_gen(24'h100000), LESS);
      push_reload(second, current_epoch, flat_gen(24'h100000), LESS);
      tile_ops[0].with_announce = 1;
      tile_ops[0].announce = announce_ops.pop_back();
      settle_streams();
      push_record(make_primitive(0, LESS, 0, first[6:0], first[12:7], first[6:0], first[12:7],
                                 32'(24'h800000 * 16), 24'd0, 24'd0, 16'(parity)));
      push_record(make_primitive(0, LESS, 0, second[6:0], second[12:7], second[6:0], second[12:7],
                                 32'(24'h800000 * 16), 24'd0, 24'd0, 16'(parity)));
      settle_streams();
    end
  endtask

  task automatic send_epoch(logic [3:0] value);
    push_record(make_epoch(value, 123'({rng.next64(), rng.next64()})));
    settle_streams();
  endtask

  // A reload whose epoch becomes the current epoch plus 2 while its beats wait is discarded,
  // even after its epoch comes round. Two rounds of eight such reloads in each unit, so
  // that every entry of both trackers holds one. When the beats come the epoch has moved on,
  // so the writer's own compare does not find the reloads late and only the tracker's marks
  // discard them.
  task automatic stale_hold_case();
    logic [3:0] base;
    tile_op_t held[$];
    for (int round = 0; round < 2; round++) begin
      base = current_epoch;
      for (int i = 0; i < UNIT_IN_FLIGHT; i++)
        push_reload({6'(50 + 2 * round + i / 8), 7'(88 + i % 8)}, base + 4'd3, flat_gen(24'h100000), LESS);
      drive_announces();
      held = tile_ops;
      tile_ops.delete();
      depth_held = 1;
      // Both units must be seen holding every announce before the first EPOCH, or the
      // discard is judged open in the unit whose STATUS is read last.
      drain();
      send_epoch(base + 4'd1);
      send_epoch(base + 4'd2);
      send_epoch(base + 4'd3);
      depth_held = 0;
      tile_ops = held;
      drive_beats();
      drain();
      for (int y = 50 + 2 * round; y < 52 + 2 * round; y++)
        push_record(make_primitive(0, LESS, 0, 88, y, 95, y, 32'(24'h800000 * 16), 24'd0, 24'd0, 16'(y)));
      settle_streams();
    end
  endtask

  // The epoch taken round in both units. Tiles reloaded under the starting epoch c are
  // cleared by the pass after EPOCH c + 14 and survive when c returns. Tiles of epoch c + 2
  // share state words with tiles reloaded under c just before it returns: the pass after
  // EPOCH c clears the first and must leave the second, which then cull. The block spans
  // every bank of both units.
  function automatic bit word_first(int x);
    return ((x >> 2) & 1) == 0;
  endfunction

  task automatic block_reload(logic [3:0] epoch, bit first_half, logic [23:0] depth);
    for (int y = 40; y < 42; y++)
      for (int x = 16; x < 32; x++)
        if (word_first(x) == first_half)
          push_reload({6'(y), 7'(x)}, epoch, flat_gen(depth), LESS);
    settle_streams();
  endtask

  task automatic block_test(int tag);
    for (int y = 40; y < 42; y++)
      for (int x = 16; x < 32; x += 4)
        push_record(make_primitive(0, LESS, 0, x, y, x + 3, y, 32'(24'h800000 * 16), 24'd0, 24'd0, 16'(tag)));
    push_record(make_primitive(0, LESS, 0, 100, 44, 103, 45, 32'(24'h800000 * 16), 24'd0, 24'd0, 16'(tag)));
    settle_streams();
  endtask

  task automatic wait_pass_idle();
    logic [31:0] status;
    for (int unit = 0; unit < 2; unit++)
      for (int i = 0; i < 200; i++) begin
        reg_read(window(unit) + REG_STATUS, status);
        if (!status[2])
          break;
        if (i == 199)
          fail($sformatf("STATUS.PASS_BUSY of %s still set", unit_name(unit)));
      end
  endtask

  task automatic epoch_wrap_case();
    logic [3:0] base;
    base = current_epoch;
    for (int y = 44; y < 46; y++)
      for (int x = 100; x < 104; x++)
        push_reload({6'(y), 7'(x)}, base, flat_gen(24'h100000), LESS);
    settle_streams();
    block_test(0);
    for (int step = 1; step <= 16; step++) begin
      send_epoch(base + 4'(step));
      if (step == 1)
        block_reload(base + 4'd2, 0, 24'h100000);
      if (step == 15)
        block_reload(base, 1, 24'h100000);
      if (step >= 15) begin
        wait_pass_idle();
        block_test(step);
      end
    end
  endtask

  // A one-tile primitive offered in every cycle around a reload: the reload adds exactly 3
  // to STALLS of its unit when the primitives are on the reloaded tile, 2 on another tile
  // of its bank, and nothing in the other unit.
  task automatic stall_case(logic [12:0] reloaded, logic [12:0] probe, int expected);
    logic [31:0] value;
    int unit;
    unit = reloaded[0];
    drain();
    for (int u = 0; u < 2; u++)
      reg_write(window(u) + REG_STALLS, 0);
    for (int i = 0; i < 260; i++)
      push_record(make_primitive(0, LESS, 0, probe[6:0], probe[12:7], probe[6:0], probe[12:7],
                                 32'(24'h800000 * 16), 24'd0, 24'd0, 16'(i)));
    push_reload(reloaded, current_epoch, flat_gen(24'h400000), LESS);
    fork
      drive_records();
      drive_announces();
      begin
        idle_cycles(60);
        drive_beats();
      end
    join
    drain();
    reg_read(window(unit) + REG_STALLS, value);
    if (value != expected)
      fail($sformatf("STALLS of %s %0d after one reload under one-tile primitives, expected %0d",
                     unit_name(unit), value, expected));
    reg_read(window(1 - unit) + REG_STALLS, value);
    if (value != 0)
      fail($sformatf("STALLS of %s %0d after a reload in the other unit", unit_name(1 - unit), value));
  endtask

  // An EPOCH whose pass runs while 4 x 2 boxes over tiles of the new epoch stream in at full
  // rate: the pass ends inside the stream, and every test before and after it is exact.
  task automatic pass_under_stream();
    logic [3:0] next;
    next = current_epoch + 4'd1;
    for (int y = 56; y < 58; y++)
      for (int x = 64; x < 72; x++)
        push_reload({6'(y), 7'(x)}, next, flat_gen(24'h100000), LESS);
    settle_streams();
    push_record(make_epoch(next, 123'(rng.next64())));
    for (int i = 0; i < 3000; i++)
      push_record(make_primitive(0, LESS, 0, 64 + 2 * (i % 3), 56, 67 + 2 * (i % 3), 57, 32'(24'h800000 * 16),
                                 24'd0, 24'd0, 16'(i)));
    settle_streams();
  endtask

  // The epoch pass of every bank ends on a read of state word 0xFF that needs no write, and
  // the bank gate closes behind it with pass_own still set. The first lane read after that
  // must still read its own word. The tiles B of state word 0x00 hold epoch 0, and the tiles
  // A of word 0xFF hold epoch 1 in the same byte, so a read that returns the pass's last
  // word would cull B under epoch 1. The pass finishes in all banks of a unit together only
  // when none of them has a word to clear, so the case starts from a reset.
  task automatic pass_owner_case();
    start_pair();
    send_epoch(4'd0);
    for (int y = 0; y < 2; y++)
      for (int x = 0; x < 4; x++) begin
        push_reload({6'(y), 7'(x)}, 4'd0, flat_gen(24'h333333), LESS);
        push_reload({6'(62 + y), 7'(112 + x)}, 4'd1, flat_gen(24'hE66666), LESS);
      end
    settle_streams();
    send_epoch(4'd1);
    wait_pass_idle();
    idle_cycles(8);
    push_record(make_primitive(0, LESS, 0, 0, 0, 3, 1, 32'h0800_0000, 24'd0, 24'd0, 16'h5A5A));
    settle_streams();
  endtask

  // The direction flags take depth_write from the record that the walker finishes, not from
  // the record behind it in the queue. A box of four windows in each unit is followed at
  // once by a record with the other depth_write: first a GREATER depth writer that must
  // block the LESS test behind it, then a GREATER box without depth_write before a LESS
  // depth writer, after which LESS tests must still cull.
  task automatic depth_write_case();
    for (int y = 4; y < 6; y++)
      for (int x = 8; x < 12; x++)
        push_reload({6'(y), 7'(x)}, current_epoch, flat_gen(24'h333333), LESS);
    settle_streams();
    push_record(make_primitive(0, GREATER, 1, 16, 8, 23, 11, 32'h0800_0000, 24'd0, 24'd0, 16'd1));
    push_record(make_primitive(0, LESS, 0, 8, 4, 11, 5, 32'h0800_0000, 24'd0, 24'd0, 16'd2));
    settle_streams();
    send_epoch(current_epoch);
    push_record(make_primitive(0, GREATER, 0, 16, 8, 23, 11, 32'h0800_0000, 24'd0, 24'd0, 16'd3));
    push_record(make_primitive(0, LESS, 1, 8, 4, 11, 5, 32'h0800_0000, 24'd0, 24'd0, 16'd4));
    push_record(make_primitive(0, LESS, 0, 8, 4, 11, 5, 32'h0800_0000, 24'd0, 24'd0, 16'd5));
    settle_streams();
  endtask

  task automatic run_directed();
    start_pair();
    collect_outputs = 1;
    boundary_sweep(40, 30, LESS, 60);
    boundary_sweep(56, 34, GREATER, 60);
    window_sweep(10, 10);
    in_flight_sweep();
    announce_with_last_beat();
    stall_case({6'd20, 7'd80}, {6'd20, 7'd80}, 3);
    stall_case({6'd21, 7'd83}, {6'd21, 7'd83}, 3);
    stall_case({6'd20, 7'd84}, {6'd22, 7'd88}, 2);
    stall_case({6'd23, 7'd85}, {6'd25, 7'd81}, 2);
    stale_hold_case();
    pass_under_stream();
    epoch_wrap_case();
    check_counters("after the directed cases");
    pass_owner_case();
    depth_write_case();
    check_counters("after the pass owner and depth-write cases");
  endtask
