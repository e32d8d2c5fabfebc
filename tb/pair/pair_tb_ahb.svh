  // ==========================================================================
  // RESET TRACKING
  // ==========================================================================

  longint core_check_from = CORE_RESET_GRACE;
  longint ahb_error_from = 0;          // legal accesses from this hclk edge get ERROR
  longint ahb_release_hcycle = 0;
  longint ahb_reset_fall_hcycle = 0;
  longint core_reset_at = -1;
  bit core_in_reset = 1;
  bit abort_streams = 0;

  // CTRL as the bench knows it, per unit
  logic [4:0] ctrl_shadow [2] = '{5'd0, 5'd0};
  bit ctrl_write_open [2] = '{0, 0};
  longint ctrl_write_start [2] = '{0, 0};
  bit ctrl_unknown [2] = '{0, 0};      // a write was abandoned by hresetn
  longint enable_settle_until [2] = '{0, 0};

  // CULL_OFF, DW_PASS and COUNT_HOLD after each write that may change them, with the core
  // edges over which the write could have taken effect
  typedef struct {
    logic [4:0] value;
    longint from_cycle;
    longint to_cycle;
  } ctrl_change_t;

  ctrl_change_t ctrl_changes [2][$];

  function automatic void ctrl_history_reset(int unit);
    ctrl_changes[unit].delete();
    ctrl_shadow[unit] = 0;
    ctrl_write_open[unit] = 0;
    ctrl_unknown[unit] = 0;
    enable_settle_until[unit] = 0;
  endfunction

  always @(negedge rst_n) begin
    core_in_reset = 1;
    core_reset_at = cycle;
    core_check_from = cycle + CORE_RESET_GRACE;
    ahb_error_from = hcycle + AHB_RESET_GRACE + 1;
    abort_streams = 1;
    for (int unit = 0; unit < 2; unit++)
      ctrl_history_reset(unit);
  end

  always @(posedge rst_n) begin
    core_in_reset = 0;
    ahb_release_hcycle = hcycle;
  end

  always @(negedge hresetn)
    ahb_reset_fall_hcycle = hcycle;

  // 0 closed, 1 open, 2 either
  function automatic int port_state(int unit);
    if (ctrl_unknown[unit] || ctrl_write_open[unit] || cycle < enable_settle_until[unit])
      return 2;
    return ctrl_shadow[unit][0] ? 1 : 0;
  endfunction

  function automatic bit surely_closed(int unit);
    return core_in_reset || port_state(unit) == 0;
  endfunction

  // The announce port opens at the first ENABLE of both units after a core reset and stays
  // open while ENABLE is cleared, so it is surely closed only until then.
  function automatic bit announce_surely_closed();
    if (core_in_reset)
      return 1;
    for (int unit = 0; unit < 2; unit++) begin
      bit maybe_enabled;
      maybe_enabled = ctrl_unknown[unit];
      for (int i = 0; i < ctrl_changes[unit].size(); i++)
        if (ctrl_changes[unit][i].value[0])
          maybe_enabled = 1;
      if (!maybe_enabled)
        return 1;
    end
    return 0;
  endfunction

  // ==========================================================================
  // AHB MASTER
  // ==========================================================================

  typedef struct {
    bit sel;
    logic [1:0] trans;
    bit write;
    logic [2:0] size;
    logic [2:0] burst;
    logic [11:0] addr;
    logic [31:0] wdata;
  } ahb_transfer_t;

  typedef struct {
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    int wait_states;
    longint start_cycle;
    longint end_cycle;
    longint start_hcycle;
  } ahb_result_t;

  ahb_result_t ahb_results[$];
  ahb_transfer_t ahb_request[$];
  bit ahb_request_pending = 0;
  bit ahb_busy = 0;

  function automatic bit is_plain_access(ahb_transfer_t t);
    return t.sel && (t.trans == 2'b10 || t.trans == 2'b11);
  endfunction

  function automatic int unit_of(logic [11:0] addr);
    return addr[8];
  endfunction

  function automatic logic [11:0] offset_of(logic [11:0] addr);
    return {addr[11:9], 1'b0, addr[7:0]};
  endfunction

  function automatic bit is_legal_access(ahb_transfer_t t);
    if (!is_plain_access(t) || t.size != 3'd2 || t.addr[1:0] != 2'b00)
      return 0;
    return offset_of(t.addr) <= REG_PARAMS;
  endfunction

  function automatic ahb_transfer_t transfer(bit write, logic [11:0] addr, logic [31:0] wdata = 0,
                                             logic [1:0] trans = 2'b10, logic [2:0] size = 3'd2,
                                             bit sel = 1);
    ahb_transfer_t t;
    t.sel = sel;
    t.trans = trans;
    t.write = write;
    t.size = size;
    t.burst = 3'd0;
    t.addr = addr;
    t.wdata = wdata;
    return t;
  endfunction

  // The master leaves address, direction and size on the bus between transfers.
  task automatic ahb_drive_idle();
    ahb_htrans = 2'b00;
    ahb_hburst = 0;
  endtask

  // One process runs the pipelined master, so the simulator builds it once. It drives
  // each step on the falling hclk edge, and the first address phase of a request on the
  // first falling edge after the request.
  initial begin : ahb_master
    forever begin
      wait (ahb_request_pending);
      ahb_sequence(ahb_request);
      ahb_request_pending = 0;
    end
  end

  task automatic ahb_run(input ahb_transfer_t transfers[$]);
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1;
    ahb_request = transfers;
    ahb_request_pending = 1;
    wait (!ahb_request_pending);
    ahb_busy = 0;
  endtask

  task automatic ahb_sequence(input ahb_transfer_t transfers[$]);
    int next;
    int data_index;
    int pending;
    int wait_states;
    bit bus_ready;
    ahb_result_t result;
    ahb_result_t started[$];
    next = 0;
    data_index = -1;
    pending = -1;
    wait_states = 0;
    ahb_results.delete();
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        // the master is reset with the bus, and what was under way is abandoned
        ahb_drive_idle();
        for (int i = ahb_results.size(); i < transfers.size(); i++) begin
          result = '{default: 0};
          result.abandoned = 1;
          ahb_results.push_back(result);
          if (i < next)
            transfer_done(transfers[i], result);
        end
        break;
      end

      if (pending >= 0) begin
        data_index = pending;
        pending = -1;
        wait_states = 0;
        ahb_hwdata = transfers[data_index].wdata;
      end

      bus_ready = ahb_hreadyout === 1'b1;
      if (data_index >= 0) begin
        if (bus_ready) begin
          result = started.pop_front();
          result.rdata = ahb_hrdata;
          result.error = ahb_hresp === 1'b1;
          result.wait_states = wait_states;
          result.end_cycle = cycle;
          if ($isunknown(ahb_hresp))
            fail("ahb_hresp unknown at the end of a data phase");
          if (!transfers[data_index].write && !result.error && $isunknown(ahb_hrdata))
            fail($sformatf("unknown read data from 0x%03h", transfers[data_index].addr));
          if (!is_plain_access(transfers[data_index]) && (wait_states != 0 || result.error))
            fail($sformatf("IDLE, BUSY or unselected transfer got %0d wait states, ERROR %0d",
                           wait_states, result.error));
          ahb_results.push_back(result);
          transfer_done(transfers[data_index], result);
          data_index = -1;
        end else begin
          wait_states++;
          if (wait_states > AHB_WAIT_LIMIT) begin
            fail($sformatf("access to 0x%03h has no response after %0d wait states",
                           transfers[data_index].addr, wait_states));
            break;
          end
        end
      end

      if (next < transfers.size()) begin
        ahb_hsel = transfers[next].sel;
        ahb_htrans = transfers[next].trans;
        ahb_hwrite = transfers[next].write;
        ahb_haddr = transfers[next].addr;
        ahb_hsize = transfers[next].size;
        ahb_hburst = transfers[next].burst;
        ahb_hprot = 4'(rng.next32());
        if (bus_ready) begin
          pending = next;
          result = '{default: 0};
          result.start_cycle = cycle;
          result.start_hcycle = hcycle + 1;
          started.push_back(result);
          transfer_started(transfers[next]);
          next++;
        end
      end else begin
        ahb_drive_idle();
      end

      if (next >= transfers.size() && pending < 0 && data_index < 0)
        break;
    end
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit abandoned,
                            input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                            input bit sel = 1);
    ahb_transfer_t transfers[$];
    transfers.push_back(transfer(write, addr, wdata, trans, size, sel));
    ahb_run(transfers);
    rdata = ahb_results[0].rdata;
    error = ahb_results[0].error;
    abandoned = ahb_results[0].abandoned;
  endtask

  // CTRL BOOKKEEPING
  function automatic logic [4:0] ctrl_after(int unit, logic [31:0] data);
    logic [4:0] value;
    value = data[4:0];
    if (ctrl_shadow[unit][0])
      value[1] = ctrl_shadow[unit][1];
    return value;
  endfunction

  function automatic void transfer_started(ahb_transfer_t t);
    int unit;
    if (!(t.write && is_legal_access(t) && offset_of(t.addr) == REG_CTRL))
      return;
    unit = unit_of(t.addr);
    ctrl_write_open[unit] = 1;
    ctrl_write_start[unit] = cycle;
    ctrl_changes[unit].push_back('{value: ctrl_after(unit, t.wdata), from_cycle: cycle, to_cycle: NEVER});
  endfunction

  function automatic void ctrl_write_ended(int unit, logic [31:0] data, bit error, bit abandoned);
    logic [4:0] value;
    int last;
    last = ctrl_changes[unit].size() - 1;
    ctrl_write_open[unit] = 0;
    // a core reset after the start clears whatever the write did
    if (core_reset_at >= ctrl_write_start[unit] || last < 0)
      return;
    if (error) begin
      ctrl_changes[unit].delete(last);
      return;
    end
    if (abandoned) begin
      ctrl_unknown[unit] = 1;
      return;
    end
    value = ctrl_changes[unit][last].value;
    ctrl_changes[unit][last].to_cycle = cycle + 1;
    if (ctrl_shadow[unit][0] && !value[0])
      enable_settle_until[unit] = cycle + ENABLE_SETTLE_CYCLES;
    ctrl_shadow[unit] = value;
  endfunction

  // A read of CTRL settles a write that hresetn abandoned.
  function automatic void ctrl_resolved(int unit, logic [31:0] value);
    if (ctrl_unknown[unit]) begin
      for (int i = 0; i < ctrl_changes[unit].size(); i++)
        if (ctrl_changes[unit][i].to_cycle == NEVER)
          ctrl_changes[unit][i].to_cycle = cycle;
      ctrl_unknown[unit] = 0;
      enable_settle_until[unit] = cycle + ENABLE_SETTLE_CYCLES;
    end
    ctrl_changes[unit].push_back('{value: value[4:0], from_cycle: cycle, to_cycle: cycle});
    ctrl_shadow[unit] = value[4:0];
  endfunction

  function automatic void transfer_done(ahb_transfer_t t, ahb_result_t r);
    if (is_legal_access(t) && t.write && offset_of(t.addr) == REG_CTRL)
      ctrl_write_ended(unit_of(t.addr), t.wdata, r.error, r.abandoned);
    if (is_legal_access(t) && t.write && !r.error && !r.abandoned &&
        offset_of(t.addr) >= REG_RECORDS && offset_of(t.addr) <= REG_STALLS)
      counter_written(unit_of(t.addr), offset_of(t.addr));
    check_reset_response(t, r);
  endfunction

  // A legal access must get ERROR while the core is in reset.
  function automatic void check_reset_response(ahb_transfer_t t, ahb_result_t r);
    if (r.abandoned || !is_plain_access(t))
      return;
    if (!rst_n && r.start_hcycle >= ahb_error_from && !r.error)
      fail($sformatf("access to 0x%03h got OKAY while the core is in reset", t.addr));
  endfunction

  // REGISTER HELPERS
  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    ahb_access(1, addr, data, rdata, error, abandoned);
    if (error || abandoned)
      fail($sformatf("write of 0x%08h to 0x%03h: %s", data, addr, abandoned ? "abandoned" : "ERROR"));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit abandoned;
    ahb_access(0, addr, 0, data, error, abandoned);
    if (error || abandoned)
      fail($sformatf("read of 0x%03h: %s", addr, abandoned ? "abandoned" : "ERROR"));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] care = 32'hFFFFFFFF,
                            string what = "");
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & care) !== (expected & care))
      fail($sformatf("register 0x%03h %s: read 0x%08h, expected 0x%08h (care 0x%08h)",
                     addr, what, data, expected, care));
  endtask

  task automatic reg_read_timed(logic [11:0] addr, output logic [31:0] data, output longint at);
    reg_read(addr, data);
    at = ahb_results[0].end_cycle;
  endtask

  task automatic expect_error(bit write, logic [11:0] addr, logic [2:0] size, string what);
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    ahb_access(write, addr, 32'hFFFFFFFF, rdata, error, abandoned, size);
    if (!error)
      fail($sformatf("%s (0x%03h, size %0d, %s) did not get ERROR", what, addr, size, write ? "write" : "read"));
    else if (ahb_results[0].wait_states != 1)
      fail($sformatf("%s (0x%03h): ERROR after %0d wait states, expected the two-cycle response",
                     what, addr, ahb_results[0].wait_states));
  endtask

  // AHB RESPONSE RULES
  bit previous_hresp = 0;
  bit previous_hreadyout = 1;

  always @(negedge hclk) begin
    if (!hresetn) begin
      if (hcycle >= ahb_reset_fall_hcycle + AHB_RESET_GRACE && ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout low while hresetn is asserted");
      previous_hresp = 0;
      previous_hreadyout = 1;
    end else begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}) && hcycle > AHB_RESET_GRACE + 2)
        fail("ahb_hreadyout or ahb_hresp unknown");
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !(previous_hresp && !previous_hreadyout))
        fail("ERROR response without its first cycle");
      if (previous_hresp && !previous_hreadyout && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
        fail("ERROR response not completed in its second cycle");
      previous_hresp = ahb_hresp === 1'b1;
      previous_hreadyout = ahb_hreadyout === 1'b1;
    end
  end
