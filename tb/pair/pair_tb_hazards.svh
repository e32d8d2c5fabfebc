  // ==========================================================================
  // ANNOUNCE AGAINST TEST
  // ==========================================================================

  // A one-tile LESS record whose plane lies 1 << 16 above every quad_max of the summary, so
  // that the summary culls it.
  function automatic logic [127:0] plane_above(logic [12:0] tile, logic [63:0] summary, logic [15:0] tag);
    longint top;
    top = 0;
    for (int q = 0; q < 4; q++)
      if (summary[12 * q +: 12] > top)
        top = summary[12 * q +: 12];
    return make_primitive(0, LESS, 0, tile[6:0], tile[12:7], tile[6:0], tile[12:7], 32'((top << 16) + 4096),
                          24'd0, 24'd0, tag);
  endfunction

  function automatic logic [127:0] tile_record(logic [12:0] tile, logic [23:0] depth, logic [15:0] tag);
    return make_primitive(0, LESS, 0, tile[6:0], tile[12:7], tile[6:0], tile[12:7], 32'(depth) << 4, 24'd0, 24'd0,
                          tag);
  endfunction

  // One record offered at a negedge, held until the pair takes it.
  task automatic offer_record(logic [127:0] data, output longint taken);
    prim_valid = 1;
    prim_data = data;
    while (prim_ready !== 1'b1)
      @(negedge clk);
    taken = cycle + 1;
    note_record(data, 0, taken);
    @(negedge clk);
    prim_valid = 0;
  endtask

  task automatic offer_announce(logic [12:0] tile, logic [3:0] epoch, logic [2:0] func, output longint taken);
    dep_ann_valid = 1;
    dep_ann_tile = tile;
    dep_ann_epoch = epoch;
    dep_ann_func = func;
    while (dep_ann_ready !== 1'b1)
      @(negedge clk);
    taken = cycle + 1;
    note_announce(tile, epoch, func, taken);
    @(negedge clk);
    dep_ann_valid = 0;
  endtask

  // The pair takes a record on a tile with a written LESS summary, and a new GREATER
  // announce of the tile offset edges later. The tile's test comes at least two edges after
  // the record, so from an offset of 1 down it comes after the announce and must survive.
  // The beats wait until the record has left.
  task automatic announce_edge_trial(logic [12:0] tile, int offset);
    logic [127:0] record;
    longint record_edge;
    longint announce_edge;
    tile_op_t data;
    record = plane_above(tile, tile_summary(last_gen[tile]), 16'(offset + 8));
    @(negedge clk);
    while (!(prim_ready === 1'b1 && dep_ann_ready === 1'b1))
      @(negedge clk);
    fork
      begin
        repeat (offset < 0 ? -offset : 0)
          @(negedge clk);
        offer_record(record, record_edge);
      end
      begin
        repeat (offset > 0 ? offset : 0)
          @(negedge clk);
        offer_announce(tile, current_epoch, GREATER, announce_edge);
      end
    join
    if (announce_edge - record_edge != offset)
      fail($sformatf("tile (%0d,%0d): announce taken %0d edges after the record, the trial needs %0d",
                     tile[6:0], tile[12:7], announce_edge - record_edge, offset));
    wait (in_pair.size() == 0);
    data.gen = flat_gen(24'hA00000);
    data.no_last = 0;
    data.gap_pct = 0;
    data.with_announce = 0;
    tile_ops.push_back(data);
    last_gen[tile] = data.gen;
    has_gen[tile] = 1;
    drive_beats();
    drain();
  endtask

  task automatic run_announce_edge();
    logic [12:0] tiles[$];
    logic [127:0] records[$];
    logic [3:0] epoch;
    start_pair();
    collect_outputs = 1;
    port_announce = 1;
    epoch = 4'd3;
    send_epoch(epoch - 4'd1);
    send_epoch(epoch);

    // Tile (111,49) and its neighbours, u_odd's and u_even's, with LESS summaries that cull
    for (int x = 104; x < 112; x++)
      tiles.push_back({6'd49, 7'(x)});
    foreach (tiles[i])
      push_reload(tiles[i], epoch, flat_gen(24'(24'h300000 + 24'h080000 * i)), LESS);
    settle_streams();
    foreach (tiles[i])
      records.push_back(plane_above(tiles[i], tile_summary(last_gen[tiles[i]]), 16'hC0));
    foreach (records[i])
      push_record(records[i]);
    settle_streams();

    // the announce one edge after the record, with it and ahead of it, in both units
    announce_edge_trial({6'd49, 7'd111}, 1);
    announce_edge_trial({6'd49, 7'd110}, 1);
    announce_edge_trial({6'd49, 7'd109}, 0);
    announce_edge_trial({6'd49, 7'd108}, 0);
    announce_edge_trial({6'd49, 7'd107}, -1);
    announce_edge_trial({6'd49, 7'd106}, -1);
    announce_edge_trial({6'd49, 7'd105}, -2);
    announce_edge_trial({6'd49, 7'd104}, -2);

    // GREATER state now, so the old planes survive
    foreach (records[i])
      push_record(records[i]);
    settle_streams();
    check_counters("after the announces next to records");
  endtask

  // ==========================================================================
  // ANNOUNCES BEHIND A FULL UNIT
  // ==========================================================================

  // u_even holds 16 reloads without beats while new announces of three tiles with culling
  // summaries are offered. Records on the three tiles come 300 cycles later, and every tile
  // whose announce the pair took before its record must survive.
  task automatic run_announce_backlog();
    logic [12:0] probes[$];
    logic [127:0] records[$];
    longint base;
    int early;
    start_pair();
    collect_outputs = 1;
    port_announce = 1;
    for (int i = 0; i < 3; i++)
      probes.push_back({6'd36, 7'(40 + 2 * i)});
    foreach (probes[i])
      push_reload(probes[i], current_epoch, flat_gen(24'h200000), LESS);
    settle_streams();
    foreach (probes[i])
      records.push_back(plane_above(probes[i], tile_summary(last_gen[probes[i]]), 16'(i)));
    foreach (records[i])
      push_record(records[i]);
    settle_streams();

    // sixteen other tiles of u_even, then the probes again
    for (int i = 0; i < UNIT_IN_FLIGHT; i++)
      push_reload({6'd38, 7'(40 + 2 * i)}, current_epoch, flat_gen(24'h600000), LESS);
    foreach (probes[i])
      push_reload(probes[i], current_epoch, flat_gen(24'h200000), GREATER);
    foreach (records[i])
      push_record(records[i]);
    base = announces_to[EVEN];
    early = 0;
    fork
      drive_announces();
      begin
        wait (announces_to[EVEN] >= base + UNIT_IN_FLIGHT);
        idle_cycles(300);
        drive_records();
        early = announces_to[EVEN] - base - UNIT_IN_FLIGHT;
        wait (in_pair.size() == 0);
        drive_beats();
      end
    join
    $display("announces of the probed tiles taken before their records: %0d of %0d", early, probes.size());
    drain();

    foreach (records[i])
      push_record(records[i]);
    settle_streams();
    check_counters("after announces behind a full unit");
  endtask

  // ==========================================================================
  // STALE RELOADS BEHIND A FULL UNIT
  // ==========================================================================

  // Seventeen announces of epoch e + 1 to u_even, the last of them for tile T, whose beats
  // wait while EPOCH e + 1 to e + 15 and then e pass, each after the last has left. Every
  // reload that the pair took before the EPOCHs saw its epoch as the current epoch plus 2 and
  // must be discarded, T's included, so that records after EPOCH e + 1 survive.
  task automatic run_stale_backlog();
    logic [3:0] epoch;
    logic [12:0] tiles[$];
    longint base;
    int early;
    start_pair();
    collect_outputs = 1;
    port_announce = 1;
    epoch = 4'd5;
    send_epoch(epoch - 4'd1);
    send_epoch(epoch);

    for (int i = 0; i <= UNIT_IN_FLIGHT; i++)
      tiles.push_back({6'd12, 7'(2 * i)});
    foreach (tiles[i])
      push_reload(tiles[i], epoch + 4'd1, flat_gen(24'h100000), LESS);
    base = announces_to[EVEN];
    early = 0;
    fork
      drive_announces();
      begin
        wait (announces_to[EVEN] >= base + UNIT_IN_FLIGHT);
        idle_cycles(20);
        early = announces_to[EVEN] - base - UNIT_IN_FLIGHT;
        for (int k = 1; k <= 16; k++) begin
          push_record(make_epoch(k < 16 ? epoch + 4'(k) : epoch, 123'({rng.next64(), rng.next64()})));
          drive_records();
          wait (in_pair.size() == 0);
        end
        drive_beats();
      end
    join
    $display("announce of tile T taken before the EPOCHs: %0d", early);
    drain();

    send_epoch(epoch + 4'd1);
    foreach (tiles[i])
      push_record(tile_record(tiles[i], 24'h800000, 16'(i)));
    settle_streams();
    check_counters("after stale reloads behind a full unit");
  endtask

  // ==========================================================================
  // AHB RESET ACROSS AN ACCESS
  // ==========================================================================

  localparam int REGISTER_COUNT = 10;
  localparam real CUT_STEP_NS = 0.15;

  logic [31:0] register_image [2][REGISTER_COUNT];

  task automatic read_registers(output logic [31:0] values [2][REGISTER_COUNT]);
    for (int unit = 0; unit < 2; unit++)
      for (int i = 0; i < REGISTER_COUNT; i++)
        reg_read(window(unit) + 12'(4 * i), values[unit][i]);
  endtask

  // A read of RECORDS whose data phase carries the address phase of a CTRL write, and an
  // hresetn pulse that falls delay ns into the data phase. The bus goes to its reset state
  // at the fall: HTRANS IDLE and HREADY high, with address and direction left. Afterwards
  // every register of both units must read as before, but the written CTRL, which may hold
  // the write's value.
  task automatic cut_access(int read_unit, int write_unit, real delay, output int wait_states, output bit changed);
    ahb_transfer_t transfers[$];
    logic [31:0] values [2][REGISTER_COUNT];
    logic [31:0] written;
    string diff;
    written = register_image[write_unit][REG_CTRL >> 2] ^ CTRL_CULL_OFF;
    transfers.push_back(transfer(0, window(read_unit) + REG_RECORDS));
    transfers.push_back(transfer(1, window(write_unit) + REG_CTRL, written));
    @(posedge hclk);
    #0.1;
    // The master drives the first address phase on the next falling edge, and the data
    // phase starts on the rising edge after it, 2.4 ns from here.
    fork
      ahb_run(transfers);
      if (delay >= 0.0) begin
        #(2.4 + delay);
        hresetn = 0;
        ahb_drive_idle();
        #(RESET_MIN_NS);
        hresetn = 1;
      end
    join
    wait_states = ahb_results[0].wait_states;
    idle_hcycles(1);
    read_registers(values);
    changed = 0;
    diff = "";
    for (int unit = 0; unit < 2; unit++) begin
      for (int i = 0; i < REGISTER_COUNT; i++) begin
        if (values[unit][i] === register_image[unit][i])
          continue;
        if (unit == write_unit && i == (REG_CTRL >> 2) && values[unit][i] === written)
          continue;
        changed = 1;
        diff = {diff, $sformatf(" %s 0x%03h 0x%08h (was 0x%08h)", unit_name(unit), 4 * i, values[unit][i],
                                register_image[unit][i])};
      end
      ctrl_resolved(unit, values[unit][REG_CTRL >> 2]);
    end
    if (changed)
      fail($sformatf("hresetn %0.2f ns into the data phase of a read of %s's RECORDS, CTRL write of %s next:%s",
                     delay, unit_name(read_unit), unit_name(write_unit), diff));

    // back to the image
    for (int unit = 0; unit < 2; unit++)
      if (values[unit][REG_CTRL >> 2] !== register_image[unit][REG_CTRL >> 2])
        reg_write(window(unit) + REG_CTRL, register_image[unit][REG_CTRL >> 2]);
    if (changed)
      read_registers(register_image);
  endtask

  task automatic run_ahb_cut();
    int wait_states;
    int cuts;
    int bad;
    bit changed;
    real phase_ns;
    start_pair(0);
    collect_outputs = 1;
    bus_reset_state = 1;
    reg_write(REG_CTRL, 32'h09);
    reg_write(ODD_WINDOW + REG_CTRL, 32'h0B);

    // counters, ERROR and STATUS away from their reset values
    push_reload({6'd3, 7'd4}, 0, flat_gen(24'h300000));
    push_reload({6'd3, 7'd5}, 0, flat_gen(24'h300000));
    settle_streams();
    for (int i = 0; i < 6; i++)
      push_record(global_box(2 + i, 3, 2, 1, LESS));
    push_record(make_primitive(0, LESS, 0, 6, 3, 4, 3, 0, 0, 0, 16'h0BAD));
    push_record(make_primitive(0, GREATER, 1, 8, 8, 9, 8, 0, 0, 0, 16'h0001));
    settle_streams();
    check_counters("before the cut accesses");
    read_registers(register_image);

    cuts = 0;
    bad = 0;
    for (int pair_case = 0; pair_case < 4; pair_case++) begin
      int read_unit;
      int write_unit;
      read_unit = pair_case % 2;
      write_unit = pair_case < 2 ? read_unit : 1 - read_unit;
      // the data phase's length from an access without a reset
      cut_access(read_unit, write_unit, -1.0, wait_states, changed);
      phase_ns = HCLK_PERIOD * (wait_states + 1);
      for (real delay = 0.0; delay < phase_ns; delay += CUT_STEP_NS) begin
        cut_access(read_unit, write_unit, delay, wait_states, changed);
        cuts++;
        bad += changed;
      end
    end
    $display("%0d of %0d cut accesses changed a register, at %0.0f ns", bad, cuts, $realtime);
    bus_reset_state = 0;
    check_counters("after the cut accesses");
  endtask

  // ==========================================================================
  // READIES IN CORE RESET
  // ==========================================================================

  // From the second clk edge after rst_n falls the pair's logic is in reset, so no port may
  // take a transfer at the third edge or later while rst_n stays low.
  int reset_edges = 0;
  bit reset_handshake_watch = 0;

  always @(negedge rst_n)
    reset_edges = 0;

  always @(posedge clk)
    if (!rst_n)
      reset_edges++;

  always @(negedge clk) begin
    if (reset_handshake_watch && !rst_n && reset_edges >= 2) begin
      if (prim_valid === 1'b1 && prim_ready === 1'b1)
        fail($sformatf("record taken at clk edge %0d after rst_n fell", reset_edges + 1));
      if (dep_ann_valid === 1'b1 && dep_ann_ready === 1'b1)
        fail($sformatf("announce taken at clk edge %0d after rst_n fell", reset_edges + 1));
      if (dep_valid === 1'b1 && dep_ready === 1'b1)
        fail($sformatf("depth beat taken at clk edge %0d after rst_n fell", reset_edges + 1));
    end
  end

  // Every input offered from an open pair, its transfers taken and noted, and rst_n falls
  // phase ns after the lead-th clk edge. The offer stays up through the reset.
  task automatic reset_under_offers(int lead, real phase, logic [12:0] tile);
    tile_gen_t gen;
    int beat;
    gen = flat_gen(24'h400000);
    beat = 0;
    @(negedge clk);
    prim_valid = 1;
    prim_data = make_primitive(1, LESS, 0, 4, 2, 5, 2, 0, 0, 0, 16'(lead));
    dep_ann_valid = 1;
    dep_ann_tile = tile;
    dep_ann_epoch = current_epoch;
    dep_ann_func = LESS;
    dep_valid = 1;
    dep_data = tile_beat(gen, 0);
    dep_last = 0;
    fork
      begin
        repeat (lead)
          @(posedge clk);
        #(phase);
        pulse_resets(1, 0, RESET_MIN_NS);
      end
      while (rst_n) begin
        bit advance;
        advance = 0;
        if (dep_ann_ready === 1'b1)
          note_announce(tile, current_epoch, LESS, cycle + 1);
        if (dep_ready === 1'b1) begin
          note_beat(dep_last, gen, cycle + 1);
          advance = 1;
        end
        @(negedge clk);
        if (advance && rst_n) begin
          beat++;
          dep_data = tile_beat(gen, beat % 64);
          dep_last = beat % 64 == 63;
        end
      end
    join
    @(negedge clk);
    withdraw_offer();
    for (int unit = 0; unit < 2; unit++) begin
      logic [31:0] value;
      read_after_release(window(unit) + REG_CTRL, value);
      ctrl_resolved(unit, value);
    end
    wait_scrub();
    enable_units();
  endtask

  task automatic run_reset_ready();
    start_pair();
    reset_handshake_watch = 1;
    for (int trial = 0; trial < 8; trial++)
      reset_under_offers(6 + trial % 3, 0.05 + 0.1 * trial, {6'd2, 7'(4 + trial % 2)});
    reset_handshake_watch = 0;
    collect_outputs = 1;
    background_traffic(60);
    drain();
    check_counters("after resets under offers");
  endtask

  // ==========================================================================
  // ANNOUNCES WHILE ENABLE IS CLEARED
  // ==========================================================================

  logic [12:0] closing_tiles[$];        // announces taken while ENABLE was cleared, in order
  longint closing_edges[$];

  // The edge at which the record port closes, counted from the start of a write that clears
  // ENABLE of the unit with nothing offered. ENABLE is set again afterwards.
  task automatic record_port_close(int unit, output int close_delay);
    logic [31:0] ctrl_on;
    longint start;
    ctrl_on = {27'd0, ctrl_shadow[unit]};
    close_delay = 0;
    fork
      reg_write(window(unit) + REG_CTRL, ctrl_on & ~CTRL_ENABLE);
      begin
        wait (ctrl_write_open[unit]);
        start = cycle;
        while (prim_ready === 1'b1 && cycle - start < 200)
          @(negedge clk);
        close_delay = cycle - start;
      end
    join
    reg_write(window(unit) + REG_CTRL, ctrl_on);
    idle_cycles(8);
  endtask

  // ENABLE of the unit is cleared while the tiles are announced once a cycle, from five cycles
  // before its record port closed on an earlier such write. The announce port stays open, so
  // every announce must be taken. A unit's ready takes ENABLE a cycle late and the pair's
  // readies follow the units' a cycle late, so an announce that the pair takes from two edges
  // before its record port closes on reaches the unit after the unit has closed its other
  // ports. At least two must be taken there, or the write missed the offers.
  task automatic announce_while_closing(int unit, logic [12:0] tiles[$], logic [3:0] epoch, logic [2:0] func,
                                        int close_delay);
    longint data_phase_edge;
    longint closed_edge;
    int next;
    int closed_cycles;
    int late;
    int after_data_phase;
    closing_tiles.delete();
    closing_edges.delete();
    data_phase_edge = NEVER;
    closed_edge = NEVER;
    next = 0;
    closed_cycles = 0;
    if (prim_ready !== 1'b1)
      fail($sformatf("record port not open before ENABLE of %s was cleared", unit_name(unit)));
    fork
      reg_write(window(unit) + REG_CTRL, {27'd0, ctrl_shadow[unit]} & ~CTRL_ENABLE);

      // the data phase starts at the hclk edge after the address phase
      begin
        wait (ctrl_write_open[unit]);
        @(posedge hclk);
        data_phase_edge = cycle;
      end

      begin
        longint start;
        wait (ctrl_write_open[unit]);
        start = cycle;
        while (prim_ready === 1'b1 && cycle - start < 200)
          @(negedge clk);
        if (prim_ready === 1'b1)
          fail($sformatf("record port still open 200 cycles after ENABLE of %s was cleared", unit_name(unit)));
        else
          closed_edge = cycle + 1;
      end

      begin
        longint start;
        wait (ctrl_write_open[unit]);
        start = cycle;
        do
          @(negedge clk);
        while (cycle - start < close_delay - 5);
        dep_ann_epoch = epoch;
        dep_ann_func = func;
        while (next < tiles.size() && closed_cycles < 12) begin
          dep_ann_valid = 1;
          dep_ann_tile = tiles[next];
          if (dep_ann_ready === 1'b1) begin
            note_announce(tiles[next], epoch, func, cycle + 1);
            closing_tiles.push_back(tiles[next]);
            closing_edges.push_back(cycle + 1);
            next++;
          end else if (port_state(unit) == 0) begin
            closed_cycles++;
          end
          @(negedge clk);
        end
        dep_ann_valid = 0;
      end
    join

    late = 0;
    after_data_phase = 0;
    foreach (closing_edges[i]) begin
      if (closing_edges[i] > data_phase_edge)
        after_data_phase++;
      if (closing_edges[i] >= closed_edge - 2)
        late++;
    end
    $display("%s: record port closed at edge %0d; announces taken at edges %0d to %0d, %0d after the write's data phase began, %0d from two edges before the close",
             unit_name(unit), closed_edge, closing_edges.size() > 0 ? closing_edges[0] : -1,
             closing_edges.size() > 0 ? closing_edges[$] : -1, after_data_phase, late);
    if (closing_tiles.size() != tiles.size())
      fail($sformatf("the pair took %0d of %0d announces offered while ENABLE of %s was cleared",
                     closing_tiles.size(), tiles.size(), unit_name(unit)));
    if (late < 2)
      fail($sformatf("%0d announces taken from two edges before the record port of %s closed, at least 2 needed",
                     late, unit_name(unit)));
  endtask

  task automatic beats_for_tiles(logic [12:0] tiles[$], logic [23:0] depth);
    tile_op_t data;
    foreach (tiles[i]) begin
      data.gen = flat_gen(24'(depth + 24'h080000 * i));
      data.no_last = 0;
      data.gap_pct = 0;
      data.with_announce = 0;
      tile_ops.push_back(data);
      last_gen[tiles[i]] = data.gen;
      has_gen[tiles[i]] = 1;
    end
    drive_beats();
    drain();
  endtask

  task automatic wait_records_out(int limit, string where);
    longint start;
    start = cycle;
    while (in_pair.size() > 0 && cycle - start < limit)
      @(negedge clk);
    if (in_pair.size() > 0)
      fail($sformatf("%0d records still in the pair after %0d cycles %s", in_pair.size(), limit, where));
  endtask

  // One unit's tiles are announced in every cycle while its ENABLE is cleared. The unit takes
  // each at once, so STATUS.RELOADS counts every one while the beats are held, and once ENABLE
  // is set again each reload takes its own beats in order. The reloads are shallower than the
  // tiles' earlier state, so the masks show which tile got which beats.
  task automatic held_announces(int unit);
    logic [31:0] ctrl_on;
    logic [31:0] status;
    logic [12:0] tiles[$];
    int close_delay;
    ctrl_on = CTRL_ENABLE | (unit == ODD ? CTRL_PARITY : 32'h0);
    for (int i = 0; i < 12; i++)
      tiles.push_back({6'(30 + unit), 7'(2 * i + unit)});
    foreach (tiles[i])
      push_reload(tiles[i], current_epoch, flat_gen(24'hD00000), LESS);
    settle_streams();

    record_port_close(unit, close_delay);
    announce_while_closing(unit, tiles, current_epoch, LESS, close_delay);
    reg_read(window(unit) + REG_STATUS, status);
    if (status[12:8] != pending_for(unit))
      fail($sformatf("%s counts %0d reloads with %0d announced to it while its ENABLE was cleared",
                     unit_name(unit), status[12:8], pending_for(unit)));

    reg_write(window(unit) + REG_CTRL, ctrl_on);
    depth_held = 1;
    drain(2000);
    depth_held = 0;
    beats_for_tiles(closing_tiles, 24'h200000);

    foreach (closing_tiles[i])
      push_record(plane_above(closing_tiles[i], tile_summary(last_gen[closing_tiles[i]]), 16'(i)));
    settle_streams();
    check_counters($sformatf("after announces taken while ENABLE of %s was cleared", unit_name(unit)));
  endtask

  task automatic run_held_announces();
    start_pair();
    collect_outputs = 1;
    held_announces(EVEN);
    held_announces(ODD);
  endtask

  // EPOCH e to e + 16 are accepted one a cycle, so EPOCH e - 1 takes effect in u_even at least
  // 15 passes later. Once EPOCH e has left, ENABLE of u_even is cleared while reloads of epoch
  // e + 1 are announced, and their beats follow once every EPOCH has left. Each of them saw its
  // epoch as the current epoch plus 2, so every one is discarded, and one-tile LESS records on
  // the tiles, planes above the beats' depth, survive after EPOCH e + 1.
  task automatic run_stale_while_closed();
    logic [3:0] epoch;
    logic [12:0] tiles[$];
    longint start;
    int close_delay;
    int first;
    int base;
    start_pair();
    collect_outputs = 1;
    port_announce = 1;
    epoch = 4'd9;
    send_epoch(epoch - 4'd1);
    wait_pass_idle();
    record_port_close(EVEN, close_delay);
    for (int i = 0; i < 12; i++)
      tiles.push_back({6'd18, 7'(40 + 2 * i)});

    for (int k = 0; k <= 16; k++)
      push_record(make_epoch(epoch + 4'(k), 123'({rng.next64(), rng.next64()})));
    base = epochs_left;
    drive_records();
    start = cycle;
    while (epochs_left == base && cycle - start < 200)
      @(negedge clk);
    if (epochs_left == base)
      fail($sformatf("EPOCH %0d has not left 200 cycles after the last EPOCH was accepted", epoch));

    first = reloads.size();
    announce_while_closing(EVEN, tiles, epoch + 4'd1, LESS, close_delay);
    wait_records_out(20000, "behind seventeen EPOCHs");
    reg_write(REG_CTRL, CTRL_ENABLE);
    beats_for_tiles(closing_tiles, 24'h200000);
    for (int i = first; i < reloads.size(); i++)
      if (reloads[i].stale != 1)
        fail($sformatf("reload of tile (%0d,%0d) with epoch %0d judged %0d, not surely stale",
                       reloads[i].tile[6:0], reloads[i].tile[12:7], reloads[i].epoch, reloads[i].stale));

    send_epoch(epoch + 4'd1);
    foreach (closing_tiles[i])
      push_record(plane_above(closing_tiles[i], tile_summary(last_gen[closing_tiles[i]]), 16'(i)));
    settle_streams();
    check_counters("after reloads announced behind seventeen EPOCHs while ENABLE of u_even was cleared");
  endtask

  // EPOCH c twice and then two one-tile LESS records on each of twelve u_even tiles whose LESS
  // summaries cull them. The second EPOCH waits for the first one's pass, so the records are
  // tested at least one pass after the first EPOCH. Meanwhile ENABLE of u_even is cleared while
  // GREATER reloads of the tiles are announced without beats. Every record on a tile whose
  // announce the pair took before the record's earliest test must survive untested.
  task automatic run_tests_while_closed();
    logic [3:0] epoch;
    logic [12:0] tiles[$];
    longint earliest_test;
    int close_delay;
    start_pair();
    collect_outputs = 1;
    port_announce = 1;
    epoch = current_epoch;
    for (int i = 0; i < 12; i++) begin
      tiles.push_back({6'd20, 7'(40 + 2 * i)});
      push_reload(tiles[i], epoch, flat_gen(24'(24'h300000 + 24'h040000 * i)), LESS);
    end
    settle_streams();
    record_port_close(EVEN, close_delay);

    push_record(make_epoch(epoch, 123'({rng.next64(), rng.next64()})));
    push_record(make_epoch(epoch, 123'({rng.next64(), rng.next64()})));
    for (int round = 0; round < 2; round++)
      foreach (tiles[i])
        push_record(plane_above(tiles[i], tile_summary(last_gen[tiles[i]]), 16'(12 * round + i)));
    drive_records();
    earliest_test = NEVER;
    foreach (in_pair[i])
      if (!in_pair[i].data[KIND] && in_pair[i].test_from < earliest_test)
        earliest_test = in_pair[i].test_from;

    announce_while_closing(EVEN, tiles, epoch, GREATER, close_delay);
    foreach (closing_edges[i])
      if (closing_edges[i] >= earliest_test)
        fail($sformatf("announce of tile (%0d,%0d) taken at edge %0d, not before the records' earliest test at %0d",
                       closing_tiles[i][6:0], closing_tiles[i][12:7], closing_edges[i], earliest_test));
    wait_records_out(4000, "behind two EPOCHs");
    reg_write(REG_CTRL, CTRL_ENABLE);
    beats_for_tiles(closing_tiles, 24'h200000);
    check_counters("after tests behind announces taken while ENABLE of u_even was cleared");
  endtask

  // ==========================================================================
  // ANNOUNCE RATE
  // ==========================================================================

  // With both units enabled and no more than eight reloads in flight, every announce of a
  // burst must be taken in the cycle in which it is offered. The beats follow the burst.
  task automatic announce_burst(logic [12:0] tiles[$]);
    tile_op_t data;
    foreach (tiles[i]) begin
      @(negedge clk);
      dep_ann_valid = 1;
      dep_ann_tile = tiles[i];
      dep_ann_epoch = current_epoch;
      dep_ann_func = LESS;
      if (dep_ann_ready !== 1'b1)
        fail($sformatf("announce %0d of a burst of %0d not taken in the cycle in which it was offered",
                       i, tiles.size()));
      while (dep_ann_ready !== 1'b1)
        @(negedge clk);
      note_announce(tiles[i], current_epoch, LESS, cycle + 1);
    end
    @(negedge clk);
    dep_ann_valid = 0;
    foreach (tiles[i]) begin
      data.gen = flat_gen(24'(24'h200000 + 24'h100000 * i));
      data.no_last = 0;
      data.gap_pct = 0;
      data.with_announce = 0;
      tile_ops.push_back(data);
      last_gen[tiles[i]] = data.gen;
      has_gen[tiles[i]] = 1;
    end
    drive_beats();
    drain();
    foreach (tiles[i])
      push_record(plane_above(tiles[i], tile_summary(last_gen[tiles[i]]), 16'(i)));
    settle_streams();
  endtask

  task automatic run_announce_rate();
    logic [12:0] tiles[$];
    start_pair();
    collect_outputs = 1;

    // alternating, then all to u_even and all to u_odd
    for (int i = 0; i < 8; i++)
      tiles.push_back({6'd16, 7'(20 + i)});
    announce_burst(tiles);
    for (int unit = 0; unit < 2; unit++) begin
      tiles.delete();
      for (int i = 0; i < 8; i++)
        tiles.push_back({6'(17 + unit), 7'(20 + 2 * i + unit)});
      announce_burst(tiles);
    end
    check_counters("after bursts of announces");
  endtask
