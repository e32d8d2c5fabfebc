  // ==========================================================================
  // STREAMS
  // ==========================================================================

  typedef struct {
    logic [12:0] tile;
    logic [3:0] epoch;
    logic [2:0] func;
    int gap_pct;
    int needs_epoch_left;     // EPOCH records that must have left first
  } announce_op_t;

  typedef struct {
    tile_gen_t gen;
    bit no_last;
    int gap_pct;
    bit with_announce;        // next announce offered together with the last beat
    announce_op_t announce;
  } tile_op_t;

  typedef struct {
    logic [127:0] data;
    int gap_pct;
    int pause;                // idle cycles before the offer, for bursts
    bit probe;                // measured for latency
    int needs_reloads_done;   // reloads whose beats the pair must have taken first
  } record_op_t;

  announce_op_t announce_ops[$];
  tile_op_t tile_ops[$];
  record_op_t record_ops[$];

  // OUTPUT SIDE
  bit collect_outputs = 0;
  int output_stall_pct = 0;   // alloc_ready low at random in this share of cycles
  int output_hold_pct = 0;    // chance per cycle that a long stretch of alloc_ready low starts
  int hold_min = 40;
  int hold_max = 300;
  int hold_left = 0;
  bit output_blocked = 0;     // alloc_ready held low

  task automatic drive_announces();
    announce_op_t op;
    while (announce_ops.size() > 0 && !abort_streams) begin
      op = announce_ops.pop_front();
      @(negedge clk);
      while ((rng.percent(op.gap_pct) || epochs_left < op.needs_epoch_left) && !abort_streams) begin
        dep_ann_valid = 0;
        @(negedge clk);
      end
      dep_ann_valid = 1;
      dep_ann_tile = op.tile;
      dep_ann_epoch = op.epoch;
      dep_ann_func = op.func;
      while (dep_ann_ready !== 1'b1 && !abort_streams)
        @(negedge clk);
      if (abort_streams) begin
        dep_ann_valid = 0;
        break;
      end
      note_announce(op.tile, op.epoch, op.func, cycle + 1);
    end
    @(negedge clk);
    dep_ann_valid = 0;
  endtask

  task automatic drive_beats();
    tile_op_t op;
    while (tile_ops.size() > 0 && !abort_streams) begin
      op = tile_ops.pop_front();
      for (int beat = 0; beat < 64 && !abort_streams; beat++) begin
        @(negedge clk);
        while (rng.percent(op.gap_pct) && !abort_streams) begin
          dep_valid = 0;
          @(negedge clk);
        end
        // Both readies are registered, so an offer made while both are seen high is taken at
        // the next edge and the announce lands in the cycle of the last beat.
        if (beat == 63 && op.with_announce) begin
          dep_valid = 0;
          while (!(dep_ready === 1'b1 && dep_ann_ready === 1'b1) && !abort_streams)
            @(negedge clk);
          dep_ann_valid = 1;
          dep_ann_tile = op.announce.tile;
          dep_ann_epoch = op.announce.epoch;
          dep_ann_func = op.announce.func;
        end
        dep_valid = 1;
        dep_data = tile_beat(op.gen, beat);
        if (op.no_last)
          dep_last = 0;
        else
          dep_last = op.gen.short_last ? beat == 62 : beat == 63;
        while (dep_ready !== 1'b1 && !abort_streams)
          @(negedge clk);
        if (abort_streams) begin
          dep_valid = 0;
          dep_ann_valid = 0;
          break;
        end
        note_beat(dep_last, op.gen, cycle + 1);
        if (beat == 63 && op.with_announce) begin
          note_announce(op.announce.tile, op.announce.epoch, op.announce.func, cycle + 1);
          @(negedge clk);
          dep_ann_valid = 0;
          dep_valid = 0;
        end
      end
    end
    @(negedge clk);
    dep_valid = 0;
    dep_last = 0;
  endtask

  task automatic drive_records();
    record_op_t op;
    while (record_ops.size() > 0 && !abort_streams) begin
      op = record_ops.pop_front();
      @(negedge clk);
      for (int i = 0; i < op.pause && !abort_streams; i++) begin
        prim_valid = 0;
        @(negedge clk);
      end
      while ((rng.percent(op.gap_pct) || beats_for < op.needs_reloads_done) && !abort_streams) begin
        prim_valid = 0;
        @(negedge clk);
      end
      prim_valid = 1;
      prim_data = op.data;
      while (prim_ready !== 1'b1 && !abort_streams)
        @(negedge clk);
      if (abort_streams) begin
        prim_valid = 0;
        break;
      end
      note_record(op.data, op.probe, cycle + 1);
    end
    @(negedge clk);
    prim_valid = 0;
  endtask

  // An aborted stream leaves its remaining work behind, which is dropped.
  task automatic run_streams();
    abort_streams = 0;
    fork
      drive_announces();
      drive_beats();
      drive_records();
    join
    if (abort_streams)
      clear_streams();
  endtask

  function automatic void clear_streams();
    announce_ops.delete();
    tile_ops.delete();
    record_ops.delete();
  endfunction

  // ==========================================================================
  // PORT RULES
  // ==========================================================================

  bit output_pending = 0;
  logic [191:0] output_held;

  always @(negedge clk) begin
    if (cycle >= core_check_from) begin
      if ($isunknown({prim_ready, dep_ready, dep_ann_ready, alloc_valid}))
        fail("unknown ready or alloc_valid after reset");
      if ((surely_closed(EVEN) || surely_closed(ODD)) && prim_ready !== 1'b0)
        fail("prim_ready high in core reset or while a unit is not enabled");
      if (announce_surely_closed() && dep_ann_ready !== 1'b0)
        fail("dep_ann_ready high in core reset or before both units were enabled since the reset");
      if (dep_ready === 1'b1) begin
        int waiting;
        int head;
        // the beat driver may already have noted a last beat taken at the coming edge
        waiting = pending_reloads();
        head = beats_for;
        if (beats_for > 0 && beat_count == 0 && reloads[beats_for - 1].last_beat == cycle + 1) begin
          waiting++;
          head--;
        end
        if (waiting == 0)
          fail("dep_ready high with no announced reload waiting for beats");
        else if (surely_closed(reloads[head].unit))
          fail("dep_ready high while the unit that owns the next beats is not enabled");
      end
      if (core_in_reset && alloc_valid !== 1'b0)
        fail("alloc_valid high while the core is in reset");
      if (alloc_valid === 1'b1 && $isunknown(alloc_data))
        fail("alloc_data unknown while alloc_valid is high");
    end
  end

  // Output side: backpressure, the hold rule, and the scoreboard.
  always @(negedge clk) begin
    bit taken;
    if (core_in_reset || cycle < core_check_from) begin
      output_pending = 0;
      if (core_in_reset)
        alloc_ready = 0;
    end else begin
      if (output_pending) begin
        if (alloc_valid !== 1'b1)
          fail("alloc_valid dropped before alloc_ready");
        else if (alloc_data !== output_held)
          fail("alloc_data changed while waiting for alloc_ready");
      end
      if (collect_outputs) begin
        if (alloc_valid === 1'b1 && in_pair.size() > 0 && in_pair[0].first_valid < 0)
          in_pair[0].first_valid = cycle;
        if (hold_left == 0 && output_hold_pct > 0 && rng.percent(output_hold_pct))
          hold_left = rng.range(hold_min, hold_max);
        if (hold_left > 0)
          hold_left--;
        alloc_ready = !output_blocked && hold_left == 0 && !rng.percent(output_stall_pct);
      end else begin
        alloc_ready = 0;
      end
      taken = alloc_valid === 1'b1 && alloc_ready;
      output_pending = alloc_valid === 1'b1 && !alloc_ready;
      output_held = alloc_data;
      if (taken)
        take_output(alloc_data, cycle + 1);
    end
  end

  // Everything that the pair held is lost with the core reset.
  always @(negedge rst_n)
    scoreboard_reset();

  // ==========================================================================
  // COMMON SEQUENCES
  // ==========================================================================

  task automatic pulse_resets(bit core, bit bus, real length_ns);
    if (core)
      rst_n = 0;
    if (bus)
      hresetn = 0;
    #(length_ns);
    if (core)
      rst_n = 1;
    if (bus)
      hresetn = 1;
  endtask

  task automatic quiet_inputs();
    abort_streams = 1;
    ahb_drive_idle();
    dep_ann_valid = 0;
    dep_valid = 0;
    dep_last = 0;
    prim_valid = 0;
    clear_streams();
  endtask

  // A legal read after the core's release may get ERROR until the release has crossed.
  task automatic read_after_release(logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit abandoned;
    forever begin
      ahb_access(0, addr, 0, data, error, abandoned);
      if (!error && !abandoned)
        break;
      if (hcycle - ahb_release_hcycle > AHB_RELEASE_ERRORS + 6) begin
        fail($sformatf("read of 0x%03h still gets ERROR %0d hclk cycles after the core reset ended",
                       addr, hcycle - ahb_release_hcycle));
        break;
      end
    end
  endtask

  task automatic wait_scrub();
    logic [31:0] status;
    longint start;
    start = cycle;
    for (int unit = 0; unit < 2; unit++) begin
      forever begin
        read_after_release(window(unit) + REG_STATUS, status);
        if (status[0])
          break;
        if (cycle - start > SCRUB_LIMIT_CYCLES) begin
          fail($sformatf("STATUS.SCRUB_DONE of %s not set after reset", unit == EVEN ? "u_even" : "u_odd"));
          break;
        end
        idle_hcycles(8);
      end
    end
  endtask

  task automatic enable_units(bit even_parity = 0, bit odd_parity = 1);
    reg_write(REG_CTRL, CTRL_ENABLE | (even_parity ? CTRL_PARITY : 0));
    reg_write(ODD_WINDOW + REG_CTRL, CTRL_ENABLE | (odd_parity ? CTRL_PARITY : 0));
  endtask

  // Both resets at the minimum length, the scrub, then ENABLE and PARITY in both units.
  task automatic start_pair(bit enable = 1, bit even_parity = 0, bit odd_parity = 1);
    quiet_inputs();
    @(negedge clk);
    #0.13;
    pulse_resets(1, 1, RESET_MIN_NS);
    abort_streams = 0;
    wait_scrub();
    if (enable)
      enable_units(even_parity, odd_parity);
  endtask

  // Every record out and every reload written, seen at the ports and in both STATUS. While
  // the beats are held, the reloads in flight must be exactly those without beats, and the
  // unit then holds every one of their announces.
  bit depth_held = 0;

  function automatic void announces_held_by(int unit);
    for (int i = beats_for; i < reloads.size(); i++)
      if (reloads[i].unit == unit && reloads[i].in_unit_by > cycle)
        reloads[i].in_unit_by = cycle;
  endfunction

  task automatic drain(int limit = 20000);
    logic [31:0] status;
    longint start;
    bit empty;
    start = cycle;
    while ((in_pair.size() > 0 || (!depth_held && beats_for < reloads.size())) && cycle - start < limit)
      @(negedge clk);
    forever begin
      empty = 1;
      for (int unit = 0; unit < 2; unit++) begin
        reg_read(window(unit) + REG_STATUS, status);
        if (!status[13] || status[12:8] != (depth_held ? pending_for(unit) : 0))
          empty = 0;
        else if (depth_held)
          announces_held_by(unit);
      end
      if (empty && alloc_valid === 1'b0)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("pair not empty after %0d cycles (%0d records in the pair, %0d reloads without beats)",
                       limit, in_pair.size(), pending_reloads()));
        break;
      end
    end
    if (in_pair.size() > 0)
      fail($sformatf("%0d records never left", in_pair.size()));
  endtask
