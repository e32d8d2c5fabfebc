// Control, status, error and event-counter registers, core half of the register handshake.
module cull_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,           // core or AHB reset, for the handshake

  input  logic        req,                  // request toggle, synchronized
  input  logic [3:0]  req_index,            // held data, stable while a request is open
  input  logic        req_write,
  input  logic [3:0]  req_wdata,
  output logic        ack,
  output logic [31:0] rdata,

  output logic        cfg_enable,
  output logic        cfg_parity,
  output logic        cfg_cull_off,
  output logic        cfg_dw_pass,

  input  logic        scrub_done,
  input  logic        st_pass_busy,
  input  logic [3:0]  st_epoch,
  input  logic [4:0]  st_reloads,
  input  logic        st_empty,
  input  logic        st_rise,
  input  logic        st_fall,

  input  logic        ev_record,
  input  logic [2:0]  ev_tests,
  input  logic [2:0]  ev_culls,
  input  logic        ev_stall,
  input  logic        ev_reload,
  input  logic        err_foreign,
  input  logic        err_last,
  input  logic        err_bbox,
  input  logic        err_stale,
  output logic        busy
);

  localparam logic [31:0] ID = 32'h48495A02;

  // EVENT REGISTERS
  logic       record_q;
  logic [2:0] tests_q;
  logic [2:0] culls_q;
  logic       stall_q;
  logic       reload_q;
  logic [3:0] errors_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_q <= 1'b0;
      tests_q <= 3'd0;
      culls_q <= 3'd0;
      stall_q <= 1'b0;
      reload_q <= 1'b0;
      errors_q <= 4'd0;
    end else begin
      record_q <= ev_record;
      tests_q <= ev_tests;
      culls_q <= ev_culls;
      stall_q <= ev_stall;
      reload_q <= ev_reload;
      errors_q <= {err_stale, err_bbox, err_last, err_foreign};
    end
  end

  // ACCESS
  logic       access;
  logic       write_ctrl;
  logic       write_error;
  logic [4:0] write_count;

  assign access = req != ack;
  assign write_ctrl = access & req_write & (req_index == 4'd1);
  assign write_error = access & req_write & (req_index == 4'd3);

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_count[i] = access & req_write & (req_index == 4'(i + 4));
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= !ack;
    end
  end

  // CONTROL
  // PARITY takes a write only while ENABLE is 0, so the columns never change under a
  // running unit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_parity <= 1'b0;
      cfg_cull_off <= 1'b0;
      cfg_dw_pass <= 1'b0;
    end else if (write_ctrl) begin
      cfg_enable <= req_wdata[0];
      cfg_cull_off <= req_wdata[2];
      cfg_dw_pass <= req_wdata[3];
      if (!cfg_enable) begin
        cfg_parity <= req_wdata[1];
      end
    end
  end

  // ERRORS
  // An error raised in the cycle of a clearing write stays set.
  logic [3:0] error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 4'd0;
    end else if (write_error) begin
      error <= (error & ~req_wdata[3:0]) | errors_q;
    end else begin
      error <= error | errors_q;
    end
  end

  // COUNTERS
  // A write clears a counter, and the events of that cycle count after the clear. The
  // clear only selects, so the adder does not wait for the request decode.
  logic [4:0][31:0] count;
  logic [4:0][2:0]  count_step;

  assign count_step[0] = {2'd0, record_q};
  assign count_step[1] = tests_q;
  assign count_step[2] = culls_q;
  assign count_step[3] = {2'd0, reload_q};
  assign count_step[4] = {2'd0, stall_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        count[i] <= write_count[i] ? {29'd0, count_step[i]} : count[i] + {29'd0, count_step[i]};
      end
    end
  end

  // READ
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {16'd0, st_fall, st_rise, st_empty, st_reloads, st_epoch, 1'b0, st_pass_busy,
                   cfg_enable & scrub_done, scrub_done};

  always_comb begin
    case (req_index)
      4'd0: read_value = ID;
      4'd1: read_value = {28'd0, cfg_dw_pass, cfg_cull_off, cfg_parity, cfg_enable};
      4'd2: read_value = status;
      4'd3: read_value = {28'd0, error};
      4'd4: read_value = count[0];
      4'd5: read_value = count[1];
      4'd6: read_value = count[2];
      4'd7: read_value = count[3];
      4'd8: read_value = count[4];
      4'd9: read_value = LANES;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata <= read_value;
    end
  end

  assign busy = access | record_q | (tests_q != 3'd0) | (culls_q != 3'd0) | stall_q | reload_q
              | (errors_q != 4'd0);

endmodule
