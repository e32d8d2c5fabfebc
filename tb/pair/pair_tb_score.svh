  // ==========================================================================
  // SCOREBOARD
  // ==========================================================================

  // Edges are the pair's. A unit takes a record, an announce or a beat at least one edge
  // after the pair, a tile is tested at least one edge after the pair takes its record and
  // at least nine before the record leaves the pair, and a reload is written at most 18
  // edges after the pair takes its last beat. The pair's own rule tests a tile two edges
  // after its record at the earliest, which the runs with port_announce rely on.
  localparam int TEST_AFTER_ACCEPTANCE = 2;
  localparam int TEST_BEFORE_LEAVING = 9;
  localparam int WRITE_AFTER_LAST_BEAT = 18;
  localparam int STALE_MARGIN = 2;

  // An EPOCH waits in the unit until the pass of the one before has ended, and a pass takes at
  // least this long, so EPOCHs accepted back to back take effect this far apart.
  localparam int PASS_MIN_CYCLES = 258;

  typedef struct {
    logic [12:0] tile;
    logic [3:0] epoch;
    logic [2:0] func;
    int unit;                 // the unit it is steered to, x[0]
    tile_gen_t gen;
    logic [63:0] summary;
    longint announced;
    longint in_unit_by;       // edge by which the unit surely holds the announce
    longint last_beat;        // -1 until the pair takes beat 63
    bit foreign;
    int stale;                // 0 written, 1 discarded, 2 either, judged at the last beat
  } reload_t;

  typedef struct {
    logic [127:0] data;
    longint accepted;
    longint test_from;        // earliest edge of its tests, behind the EPOCHs ahead of it
    longint first_valid;
    longint left;
    logic [3:0] epoch;
    bit rise;
    bit fall;
    bit probe;
  } record_t;

  typedef struct {
    logic [3:0] value;
    longint accepted;
    longint effect_from;      // no later than the edge at which it takes effect
    longint left;
  } epoch_event_t;

  reload_t reloads[$];
  int tile_reloads [8192][$];
  int beats_for = 0;            // reload whose beats the pair takes next
  int beat_count = 0;
  record_t in_pair[$];
  epoch_event_t epoch_events[$];
  logic [3:0] current_epoch = 0;
  bit flag_rise = 0;
  bit flag_fall = 0;

  // EXPECTED REGISTERS, PER UNIT
  logic [3:0] expected_errors [2] = '{4'd0, 4'd0};
  logic [3:0] errors_either [2] = '{4'd0, 4'd0};
  longint records_out [2] = '{0, 0};
  longint culls_seen [2] = '{0, 0};
  longint culls_hidden [2] = '{0, 0};   // culls that the other unit's survival may hide
  longint tests_min [2] = '{0, 0};
  longint tests_max [2] = '{0, 0};
  longint reloads_min [2] = '{0, 0};
  longint reloads_max [2] = '{0, 0};
  bit stall_source_seen [2] = '{0, 0};
  longint announces_to [2] = '{0, 0};
  longint reloads_done_for [2] = '{0, 0};

  // RUN TOTALS
  longint total_records = 0;
  longint total_tiles = 0;
  longint total_culled = 0;
  longint total_open = 0;
  longint total_reloads = 0;
  longint records_accepted = 0;
  int epochs_left = 0;          // EPOCH records that have left the pair
  bit check_against_expect = 0; // outputs also compared with a case file
  bit deep_check = 1;           // also look for a visible sample behind every culled tile
  bit port_announce = 0;        // a reload counts from the pair's acceptance of its announce

  // MEASUREMENTS
  longint latency_max = 0;
  longint latency_count = 0;
  longint rate_from = 0;
  longint rate_to = 0;
  longint rate_tiles = 0;
  longint rate_records = 0;

  function automatic void scoreboard_reset();
    reloads.delete();
    for (int i = 0; i < 8192; i++)
      tile_reloads[i].delete();
    beats_for = 0;
    beat_count = 0;
    in_pair.delete();
    epoch_events.delete();
    current_epoch = 0;
    flag_rise = 0;
    flag_fall = 0;
    for (int unit = 0; unit < 2; unit++) begin
      expected_errors[unit] = 0;
      errors_either[unit] = 0;
      announces_to[unit] = 0;
      reloads_done_for[unit] = 0;
      counters_cleared(unit);
    end
  endfunction

  function automatic void counters_cleared(int unit);
    records_out[unit] = 0;
    culls_seen[unit] = 0;
    culls_hidden[unit] = 0;
    tests_min[unit] = 0;
    tests_max[unit] = 0;
    reloads_min[unit] = 0;
    reloads_max[unit] = 0;
    stall_source_seen[unit] = 0;
  endfunction

  function automatic void counter_written(int unit, logic [11:0] offset);
    case (offset)
      REG_RECORDS: records_out[unit] = 0;
      REG_TESTS: begin
        tests_min[unit] = 0;
        tests_max[unit] = 0;
      end
      REG_CULLS: begin
        culls_seen[unit] = 0;
        culls_hidden[unit] = 0;
      end
      REG_RELOADS: begin
        reloads_min[unit] = 0;
        reloads_max[unit] = 0;
      end
      REG_STALLS: stall_source_seen[unit] = 0;
      default: ;
    endcase
  endfunction

  function automatic bit parity_of(int unit);
    return ctrl_shadow[unit][1];
  endfunction

  function automatic bit counting(int unit);
    return !ctrl_shadow[unit][4];
  endfunction

  function automatic int pending_for(int unit);
    return announces_to[unit] - reloads_done_for[unit];
  endfunction

  function automatic int pending_reloads();
    return reloads.size() - beats_for;
  endfunction

  // RELOADS
  function automatic void note_announce(logic [12:0] tile, logic [3:0] epoch, logic [2:0] func, longint at);
    reload_t r;
    int unit;
    unit = tile[0];
    for (int u = 0; u < 2; u++)
      if (pending_for(u) > UNIT_IN_FLIGHT - 1)
        fail($sformatf("announce taken while %s has %0d reloads waiting at the pair",
                       u == EVEN ? "u_even" : "u_odd", pending_for(u)));
    r.tile = tile;
    r.epoch = epoch;
    r.func = func;
    r.unit = unit;
    r.gen = '0;
    r.summary = '0;
    r.announced = at;
    r.in_unit_by = NEVER;
    r.last_beat = -1;
    r.foreign = tile[0] != parity_of(unit);
    r.stale = 0;
    if (r.foreign)
      expected_errors[unit] |= ERR_FOREIGN;
    else
      stall_source_seen[unit] = 1;
    tile_reloads[tile].push_back(reloads.size());
    reloads.push_back(r);
    announces_to[unit]++;
  endfunction

  function automatic void note_beat(bit last, tile_gen_t gen, longint at);
    int unit;
    if (beats_for >= reloads.size()) begin
      fail("depth beat taken with no announced reload waiting for data");
      return;
    end
    unit = reloads[beats_for].unit;
    if (beat_count == 0) begin
      reloads[beats_for].gen = gen;
      reloads[beats_for].summary = tile_summary(gen);
    end
    // The pair takes a beat only when its beat stage will hold at most two beats, so the unit
    // took the first beat, and with it the announce, by the time the pair takes the fourth.
    if (beat_count == 3 && reloads[beats_for].in_unit_by > at)
      reloads[beats_for].in_unit_by = at;
    if (last != (beat_count == 63))
      expected_errors[unit] |= ERR_LAST;
    beat_count++;
    if (beat_count == 64) begin
      reloads[beats_for].last_beat = at;
      reloads[beats_for].stale = reload_stale(beats_for);
      if (!reloads[beats_for].foreign) begin
        if (reloads[beats_for].stale == 1)
          expected_errors[unit] |= ERR_STALE;
        if (reloads[beats_for].stale == 2)
          errors_either[unit] |= ERR_STALE;
        if (counting(unit)) begin
          if (reloads[beats_for].stale != 1)
            reloads_max[unit]++;
          if (reloads[beats_for].stale == 0)
            reloads_min[unit]++;
        end
      end
      total_reloads++;
      reloads_done_for[unit]++;
      beats_for++;
      beat_count = 0;
    end
  endfunction

  // RECORDS
  function automatic void note_record(logic [127:0] data, bit probe, longint at);
    record_t r;
    logic [1:0] flags;
    longint effect_from;
    r.data = data;
    r.accepted = at;
    r.test_from = at + TEST_AFTER_ACCEPTANCE;
    r.first_valid = -1;
    r.left = -1;
    r.probe = probe;
    records_accepted++;
    if (data[KIND]) begin
      effect_from = at;
      if (epoch_events.size() > 0 && epoch_events[$].effect_from + PASS_MIN_CYCLES > effect_from)
        effect_from = epoch_events[$].effect_from + PASS_MIN_CYCLES;
      current_epoch = data[3:0];
      flag_rise = 0;
      flag_fall = 0;
      epoch_events.push_back('{value: data[3:0], accepted: at, effect_from: effect_from, left: -1});
      stall_source_seen = '{1, 1};
    end else if (epoch_events.size() > 0 && epoch_events[$].effect_from > r.test_from) begin
      r.test_from = epoch_events[$].effect_from;
    end
    r.epoch = current_epoch;
    r.rise = flag_rise;
    r.fall = flag_fall;
    if (!data[KIND]) begin
      if (data[DEPTH_WRITE]) begin
        flags = flags_set_by(data[125:123]);
        flag_rise |= flags[1];
        flag_fall |= flags[0];
      end
      if (data[108:102] < data[121:115] || data[101:96] < data[114:109]) begin
        expected_errors[EVEN] |= ERR_BBOX;
        expected_errors[ODD] |= ERR_BBOX;
      end
    end
    in_pair.push_back(r);
  endfunction

  // Stale verdict of a reload: 0 written, 1 discarded, 2 either. It is discarded when its
  // epoch has been the current epoch plus 2 at any time from its announce at the unit, or at
  // the pair's port with port_announce, until its state write. An EPOCH takes effect in the
  // units between its earliest edge and its departure at the pair, and the epoch before the
  // first is 0.
  function automatic int reload_stale(int index);
    reload_t r;
    bit surely;
    bit maybe;
    logic [3:0] value;
    longint start_early;
    longint start_late;
    longint end_early;
    longint end_late;
    longint announce_late;
    r = reloads[index];
    if (port_announce)
      announce_late = r.announced;
    else
      announce_late = r.in_unit_by < NEVER ? r.in_unit_by : r.last_beat;
    surely = 0;
    maybe = 0;
    for (int i = -1; i < epoch_events.size(); i++) begin
      value = (i < 0) ? 4'd0 : epoch_events[i].value;
      if (r.epoch != value + 4'd2)
        continue;
      start_early = -1;
      start_late = -1;
      if (i >= 0) begin
        start_early = epoch_events[i].accepted;
        start_late = epoch_events[i].left >= 0 ? epoch_events[i].left : NEVER;
      end
      end_early = NEVER;
      end_late = NEVER;
      if (i + 1 < epoch_events.size()) begin
        end_early = epoch_events[i + 1].effect_from;
        if (epoch_events[i + 1].left >= 0)
          end_late = epoch_events[i + 1].left;
      end
      if (start_late + STALE_MARGIN <= r.last_beat + 2 && end_early > announce_late + STALE_MARGIN)
        surely = 1;
      if (start_early <= r.last_beat + WRITE_AFTER_LAST_BEAT + STALE_MARGIN && end_late + STALE_MARGIN >= r.announced)
        maybe = 1;
    end
    if (surely)
      return 1;
    return maybe ? 2 : 0;
  endfunction

  // The pass after EPOCH (epoch - 2), taken after the write and ahead of the record,
  // clears the state.
  function automatic bit state_cleared(int index, longint accepted);
    foreach (epoch_events[i])
      if (epoch_events[i].value + 4'd2 == reloads[index].epoch &&
          epoch_events[i].accepted > reloads[index].last_beat + WRITE_AFTER_LAST_BEAT &&
          epoch_events[i].accepted < accepted)
        return 1;
    return 0;
  endfunction

  function automatic bit state_culls(record_t rec, int dx, int dy, int index);
    reload_t r;
    int dir;
    if (index < 0)
      return 0;
    r = reloads[index];
    dir = direction(rec.data[125:123]);
    if (r.epoch != rec.epoch || dir == 0 || direction(r.func) != dir)
      return 0;
    if ((dir == 1 && rec.rise) || (dir == 2 && rec.fall))
      return 0;
    if (state_cleared(index, rec.accepted))
      return 0;
    return summary_culls(rec.data, dx, dy, r.summary);
  endfunction

  function automatic void ctrl_bit_window(int unit, int position, longint from_cycle, longint to_cycle,
                                          output bit can_on, output bit can_off);
    bit value;
    value = 0;
    can_on = 0;
    can_off = 0;
    for (int i = 0; i < ctrl_changes[unit].size(); i++)
      if (ctrl_changes[unit][i].to_cycle < from_cycle)
        value = ctrl_changes[unit][i].value[position];
    if (value)
      can_on = 1;
    else
      can_off = 1;
    for (int i = 0; i < ctrl_changes[unit].size(); i++)
      if (ctrl_changes[unit][i].to_cycle >= from_cycle && ctrl_changes[unit][i].from_cycle <= to_cycle) begin
        if (ctrl_changes[unit][i].value[position])
          can_on = 1;
        else
          can_off = 1;
      end
  endfunction

  // Outcomes that the owning unit may give one window tile: whether it may be culled,
  // may survive, and whether its test surely, or possibly, happened. A test must survive
  // once the unit surely holds an announce of the tile, or with port_announce once the pair
  // has taken it before the test's earliest edge, until the reload can have been written.
  // Such a tile is not sent to a lane.
  function automatic void owner_outcome(record_t rec, int dx, int dy, logic [12:0] tile,
                                        output bit may_cull, output bit may_survive,
                                        output bit invisible, output bit in_flight,
                                        output bit untested);
    int base;
    int candidates[$];
    bit must_survive;
    base = -1;
    must_survive = 0;
    may_survive = 0;
    in_flight = 0;
    for (int k = 0; k < tile_reloads[tile].size(); k++) begin
      int index;
      reload_t r;
      int stale;
      index = tile_reloads[tile][k];
      r = reloads[index];
      if (r.foreign || r.announced > rec.left - TEST_BEFORE_LEAVING + 1)
        continue;
      stale = r.last_beat >= 0 ? r.stale : 0;
      if (r.last_beat >= 0 && r.last_beat + WRITE_AFTER_LAST_BEAT < rec.accepted) begin
        if (stale == 0)
          base = index;
        else if (stale == 2) begin
          candidates.push_back(index);
          may_survive = 1;
        end
      end else begin
        may_survive = 1;
        in_flight = 1;
        if (stale != 1)
          candidates.push_back(index);
        if ((port_announce ? r.announced < rec.test_from : r.in_unit_by < rec.accepted) &&
            (r.last_beat < 0 || r.last_beat >= rec.left - TEST_BEFORE_LEAVING))
          must_survive = 1;
      end
    end
    if (candidates.size() > 0)
      candidates.push_front(base);
    else
      candidates.push_back(base);
    may_cull = 0;
    invisible = 0;
    foreach (candidates[k]) begin
      if (state_culls(rec, dx, dy, candidates[k])) begin
        may_cull = 1;
        if (!deep_check || visible_samples(rec.data, dx, dy, reloads[candidates[k]].gen) == 0)
          invisible = 1;
      end else begin
        may_survive = 1;
      end
    end
    if (must_survive) begin
      may_cull = 0;
      may_survive = 1;
    end
    untested = must_survive;
  endfunction

  // Own tiles of both units in the box of a record whose every tile is tested.
  function automatic int tested_tiles(logic [127:0] data);
    int x0;
    int y0;
    int x1;
    int y1;
    x0 = data[121:115];
    y0 = data[114:109];
    x1 = data[108:102];
    y1 = data[101:96];
    if (data[KIND] || data[NO_CULL] || direction(data[125:123]) == 0)
      return 0;
    if (x1 < x0 || y1 < y0 || x1 - x0 > 7 || y1 - y0 > 7)
      return 0;
    return (x1 - x0 + 1) * (y1 - y0 + 1);
  endfunction

  // One output record against the rules: the record itself, in order, and every mask
  // bit as the OR of the units that own the bit's column.
  function automatic void score_output(record_t rec, logic [191:0] out);
    logic [63:0] mask;
    logic [127:0] data;
    int x0;
    int y0;
    int x1;
    int y1;
    bit cull_on [2];
    bit cull_clear [2];
    bit pass_on [2];
    bit pass_clear [2];
    data = rec.data;
    mask = out[191:128];
    if (out[127:0] !== data)
      fail($sformatf("record out of order or changed: got %032h, expected %032h", out[127:0], data));
    for (int unit = 0; unit < 2; unit++)
      if (counting(unit))
        records_out[unit]++;
    total_records++;
    if (data[KIND]) begin
      if (mask !== 64'd0)
        fail($sformatf("EPOCH command left with mask %016h", mask));
      foreach (epoch_events[i])
        if (epoch_events[i].accepted == rec.accepted)
          epoch_events[i].left = rec.left;
      return;
    end
    x0 = data[121:115];
    y0 = data[114:109];
    x1 = data[108:102];
    y1 = data[101:96];
    if (x1 < x0 || y1 < y0 || x1 - x0 > 7 || y1 - y0 > 7) begin
      if (mask !== {64{1'b1}})
        fail($sformatf("untested box (%0d,%0d)-(%0d,%0d) left with mask %016h", x0, y0, x1, y1, mask));
      return;
    end
    for (int unit = 0; unit < 2; unit++) begin
      ctrl_bit_window(unit, 2, rec.accepted, rec.left, cull_on[unit], cull_clear[unit]);
      ctrl_bit_window(unit, 3, rec.accepted, rec.left, pass_on[unit], pass_clear[unit]);
      if (!data[DEPTH_WRITE]) begin
        pass_on[unit] = 0;
        pass_clear[unit] = 1;
      end
    end
    for (int dy = 0; dy < 8; dy++) begin
      for (int dx = 0; dx < 8; dx++) begin
        int gx;
        int gy;
        bit bit_value;
        bit any_unit;
        bit may_zero;
        bit may_one;
        bit invisible;
        logic [12:0] tile;
        gx = x0 + dx;
        gy = y0 + dy;
        bit_value = mask[8 * dy + dx];
        tile = {gy[5:0], gx[6:0]};
        any_unit = parity_of(EVEN) == gx[0] || parity_of(ODD) == gx[0];
        if (gx > x1 || gy > y1 || !any_unit) begin
          if (bit_value !== 1'b0)
            fail($sformatf("mask bit (%0d,%0d) of a tile outside the box or of no unit's columns is 1, box (%0d,%0d)-(%0d,%0d)",
                           dx, dy, x0, y0, x1, y1));
          continue;
        end
        // the bit is 0 only when every unit that tests the tile culls it
        may_zero = 1;
        may_one = 0;
        invisible = 1;
        for (int unit = 0; unit < 2; unit++) begin
          bit forced_maybe;
          bit forced_surely;
          bit may_cull;
          bit may_survive;
          bit unit_invisible;
          bit in_flight;
          bit untested;
          if (parity_of(unit) != gx[0])
            continue;
          forced_surely = data[NO_CULL] || direction(data[125:123]) == 0 || !cull_clear[unit] || !pass_clear[unit];
          forced_maybe = forced_surely || cull_on[unit] || pass_on[unit];
          if (unit != gx[0]) begin
            // a unit set to the wrong parity holds no state for these columns
            may_cull = 0;
            may_survive = 1;
            unit_invisible = 0;
            in_flight = 0;
            untested = 0;
          end else begin
            owner_outcome(rec, dx, dy, tile, may_cull, may_survive, unit_invisible, in_flight, untested);
          end
          if (forced_maybe)
            may_survive = 1;
          if (forced_surely)
            may_cull = 0;
          if (!may_cull)
            may_zero = 0;
          if (may_survive)
            may_one = 1;
          if (!unit_invisible)
            invisible = 0;
          if (counting(unit)) begin
            if (!untested && !forced_maybe && !in_flight) begin
              tests_min[unit]++;
              tests_max[unit]++;
            end else if (!untested && !forced_surely) begin
              tests_max[unit]++;
              if (bit_value === 1'b0)
                tests_min[unit]++;
            end
            if (bit_value === 1'b0)
              culls_seen[unit]++;
            else if (may_cull && parity_of(1 - unit) == gx[0])
              culls_hidden[unit]++;
          end
        end
        total_tiles++;
        if (may_zero && may_one)
          total_open++;
        if (bit_value === 1'b0) begin
          total_culled++;
          if (!may_zero)
            fail($sformatf("tile (%0d,%0d) culled, the rules give survival (record %032h)", gx, gy, data));
          else if (!invisible)
            fail($sformatf("tile (%0d,%0d) culled although its reloaded depth has a visible sample", gx, gy));
        end else if (bit_value === 1'b1) begin
          if (!may_one)
            fail($sformatf("tile (%0d,%0d) survived, the rules cull it (record %032h)", gx, gy, data));
        end else begin
          fail($sformatf("mask bit of tile (%0d,%0d) unknown", gx, gy));
        end
      end
    end
  endfunction

  function automatic void take_output(logic [191:0] out, longint at);
    record_t rec;
    if (in_pair.size() == 0) begin
      fail($sformatf("output record %048h with no record in the pair", out));
      return;
    end
    rec = in_pair.pop_front();
    rec.left = at;
    if (at >= rate_from && at < rate_to) begin
      rate_tiles += tested_tiles(rec.data);
      rate_records++;
    end
    if (rec.probe && rec.first_valid >= 0) begin
      latency_count++;
      if (rec.first_valid - rec.accepted > latency_max)
        latency_max = rec.first_valid - rec.accepted;
    end
    if (rec.data[KIND])
      epochs_left++;
    if (check_against_expect)
      compare_expected(out);
    score_output(rec, out);
  endfunction

  // ==========================================================================
  // REGISTER CHECKS
  // ==========================================================================

  task automatic check_counters(string where);
    logic [31:0] value;
    for (int unit = 0; unit < 2; unit++) begin
      string name;
      logic [11:0] base;
      name = unit == EVEN ? "u_even" : "u_odd";
      base = window(unit);
      reg_expect(base + REG_ERROR, {28'd0, expected_errors[unit]}, ~{28'd0, errors_either[unit]},
                 $sformatf("ERROR of %s %s", name, where));
      reg_expect(base + REG_RECORDS, records_out[unit], 32'hFFFFFFFF, $sformatf("RECORDS of %s %s", name, where));
      reg_read(base + REG_CULLS, value);
      if (value < culls_seen[unit] || value > culls_seen[unit] + culls_hidden[unit])
        fail($sformatf("CULLS of %s %0d %s outside %0d..%0d", name, value, where, culls_seen[unit],
                       culls_seen[unit] + culls_hidden[unit]));
      reg_read(base + REG_TESTS, value);
      if (value < tests_min[unit] || value > tests_max[unit])
        fail($sformatf("TESTS of %s %0d %s outside %0d..%0d", name, value, where, tests_min[unit], tests_max[unit]));
      reg_read(base + REG_RELOADS, value);
      if (value < reloads_min[unit] || value > reloads_max[unit])
        fail($sformatf("RELOADS of %s %0d %s outside %0d..%0d", name, value, where, reloads_min[unit], reloads_max[unit]));
      if (!stall_source_seen[unit])
        reg_expect(base + REG_STALLS, 0, 32'hFFFFFFFF, $sformatf("STALLS of %s with no reload or EPOCH %s", name, where));
    end
  endtask

  task automatic clear_counters(int unit);
    reg_write(window(unit) + REG_RECORDS, 32'hFFFFFFFF);
    reg_write(window(unit) + REG_TESTS, 32'h5A5A5A5A);
    reg_write(window(unit) + REG_CULLS, 32'h0);
    reg_write(window(unit) + REG_RELOADS, 32'h1);
    reg_write(window(unit) + REG_STALLS, 32'h80000000);
  endtask
