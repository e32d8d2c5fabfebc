// Hierarchical-depth reload and cull unit.
module hiz_cull #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         dep_ann_valid,
  output logic         dep_ann_ready,
  input  logic [12:0]  dep_ann_tile,
  input  logic [3:0]   dep_ann_epoch,
  input  logic [2:0]   dep_ann_func,
  input  logic         dep_valid,
  output logic         dep_ready,
  input  logic [511:0] dep_data,
  input  logic         dep_last,

  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [127:0] prim_data,

  output logic         alloc_valid,
  input  logic         alloc_ready,
  output logic [191:0] alloc_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int ROWS = LANES / 2;

  // Bursts are taken as single transfers, protection is not checked, stencil is not
  // summarized, and the scan chains are stitched in the layout.
  assign scan_out = 16'd0;

  // RESETS
  logic core_rst_n;                         // rst_n in clk
  logic ahb_rst_n;                          // hresetn in hclk
  logic core_rst_hclk_n;                    // rst_n in hclk
  logic ahb_rst_clk_n;                      // hresetn in clk
  logic regs_link_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ahb_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (ahb_rst_n)
  );

  reset_sync u_core_reset_hclk (
    .clk       (hclk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_hclk_n)
  );

  reset_sync u_ahb_reset_clk (
    .clk       (clk),
    .rst_n_in  (hresetn),
    .rst_n_out (ahb_rst_clk_n)
  );

  assign regs_link_rst_n = core_rst_n & ahb_rst_clk_n;

  // SIGNALS
  logic                  cfg_enable;
  logic                  cfg_parity;
  logic                  cfg_cull_off;
  logic                  cfg_dw_pass;
  logic                  ports_ready;
  logic                  scrub_done;

  logic [15:0]           track_valid;
  logic [15:0][12:0]     track_tile;
  logic                  writer_valid;
  logic [12:0]           writer_tile;
  logic [3:0]            bank_hold;
  logic                  pass_busy;
  logic [3:0]            bank_rd_valid;
  logic [3:0][9:0]       bank_rd_entry;
  logic [3:0][63:0]      bank_rd_summary;
  logic [3:0][31:0]      bank_rd_state;
  logic [3:0]            cur_epoch;
  logic                  pass_start;
  logic [3:0]            pass_epoch;
  logic                  walker_busy;

  logic                  ev_record;
  logic [2:0]            ev_tests;
  logic [2:0]            ev_culls;
  logic                  ev_stall;
  logic                  ev_reload;
  logic                  err_bbox;
  logic                  err_foreign;
  logic                  err_last;
  logic                  err_stale;
  logic                  st_rise;
  logic                  st_fall;
  logic                  st_empty;
  logic [4:0]            st_reloads;

  logic                  ingest_busy;
  logic                  reduce_busy;
  logic                  writer_busy;
  logic                  queue_busy;
  logic                  walker_unit_busy;
  logic                  retire_busy;
  logic                  regs_busy;

  assign ports_ready = cfg_enable & scrub_done;

  // ROOT CLOCK GATES
  // Each gate runs while its unit holds work and while the core reset is asserted, so
  // that every gated flop sees the reset.
  logic reload_clk;
  logic cull_clk;
  logic queue_clk;
  logic regs_clk;
  logic regs_event;

  assign regs_event = ev_record | (ev_tests != 3'd0) | (ev_culls != 3'd0) | ev_stall | ev_reload
                    | err_bbox | err_foreign | err_last | err_stale;

  clock_gate u_reload_gate (
    .clk         (clk),
    .enable      (ingest_busy | reduce_busy | writer_busy | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (reload_clk)
  );

  clock_gate u_cull_gate (
    .clk         (clk),
    .enable      (walker_unit_busy | retire_busy | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (cull_clk)
  );

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_busy | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // The banks' gate opens for the edge of each bank access: a lane read, the writer's booking,
  // state read and write, the epoch pass from its start, and the scrub after reset.
  logic bank_clk;
  logic bank_enable;
  logic bank_request;
  logic scrub;

  assign bank_enable = bank_request | !core_rst_n;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  clock_gate u_regs_gate (
    .clk         (clk),
    .enable      (regs_busy | regs_event | !regs_link_rst_n),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  // RELOAD PATH
  logic [15:0][23:0] dep_depth;
  logic              beat_valid;
  logic [5:0]        beat_index;
  logic [15:0][23:0] beat_depth;
  logic              tile_done;
  logic [63:0]       summary;
  logic [12:0]       head_tile;
  logic [3:0]        head_epoch;
  logic [2:0]        head_func;
  logic              head_stale;
  logic [3:0]        wr_book;
  logic [3:0]        wr_read;
  logic [3:0]        wr_write;
  logic [9:0]        wr_entry;
  logic [6:0]        wr_state;
  logic              reload_finish;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      dep_depth[i] = dep_data[32 * i +: 24];
    end
  end

  rld_ingest u_ingest (
    .clk           (clk),
    .gated_clk     (reload_clk),
    .rst_n         (core_rst_n),
    .ports_ready   (ports_ready),
    .dep_ann_valid (dep_ann_valid),
    .dep_ann_ready (dep_ann_ready),
    .dep_ann_tile  (dep_ann_tile),
    .dep_ann_epoch (dep_ann_epoch),
    .dep_ann_func  (dep_ann_func),
    .dep_valid     (dep_valid),
    .dep_ready     (dep_ready),
    .dep_depth     (dep_depth),
    .dep_last      (dep_last),
    .retire        (tile_done),
    .finish        (reload_finish),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_depth    (beat_depth),
    .track_valid   (track_valid),
    .track_tile    (track_tile),
    .head_tile     (head_tile),
    .head_epoch    (head_epoch),
    .head_func     (head_func),
    .head_stale    (head_stale),
    .cur_epoch     (cur_epoch),
    .reloads       (st_reloads),
    .err_last      (err_last),
    .busy          (ingest_busy)
  );

  rld_reduce u_reduce (
    .clk        (reload_clk),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_depth (beat_depth),
    .tile_done  (tile_done),
    .summary    (summary),
    .busy       (reduce_busy)
  );

  rld_writer u_writer (
    .clk          (reload_clk),
    .rst_n        (core_rst_n),
    .tile_done    (tile_done),
    .head_tile    (head_tile),
    .head_epoch   (head_epoch),
    .head_func    (head_func),
    .head_stale   (head_stale),
    .cur_epoch    (cur_epoch),
    .cfg_parity   (cfg_parity),
    .writer_valid (writer_valid),
    .writer_tile  (writer_tile),
    .wr_book      (wr_book),
    .wr_read      (wr_read),
    .wr_write     (wr_write),
    .wr_entry     (wr_entry),
    .wr_state     (wr_state),
    .ev_reload    (ev_reload),
    .finish       (reload_finish),
    .err_stale    (err_stale),
    .err_foreign  (err_foreign),
    .busy         (writer_busy)
  );

  // SUMMARY BANKS
  logic [7:0] scrub_addr;
  logic       pass_slot;
  logic [3:0] pass_epoch_held;
  logic [3:0] bank_pass_active;

  bank_sequencer u_sequencer (
    .clk              (bank_clk),
    .rst_n            (core_rst_n),
    .pass_start       (pass_start),
    .pass_epoch_in    (pass_epoch),
    .walker_busy      (walker_busy),
    .bank_pass_active (bank_pass_active),
    .scrub            (scrub),
    .scrub_addr       (scrub_addr),
    .scrub_done       (scrub_done),
    .pass_slot        (pass_slot),
    .pass_epoch       (pass_epoch_held),
    .pass_busy        (pass_busy)
  );

  sum_bank u_bank0 (
    .clk         (bank_clk),
    .rst_n       (core_rst_n),
    .rd_valid    (bank_rd_valid[0]),
    .rd_entry    (bank_rd_entry[0]),
    .rd_summary  (bank_rd_summary[0]),
    .rd_state    (bank_rd_state[0]),
    .wr_book     (wr_book[0]),
    .wr_read     (wr_read[0]),
    .wr_write    (wr_write[0]),
    .wr_entry    (wr_entry),
    .wr_state    (wr_state),
    .wr_summary  (summary),
    .scrub       (scrub),
    .scrub_addr  (scrub_addr),
    .pass_start  (pass_start),
    .pass_slot   (pass_slot),
    .pass_epoch  (pass_epoch_held),
    .pass_active (bank_pass_active[0]),
    .hold        (bank_hold[0])
  );

  sum_bank u_bank1 (
    .clk         (bank_clk),
    .rst_n       (core_rst_n),
    .rd_valid    (bank_rd_valid[1]),
    .rd_entry    (bank_rd_entry[1]),
    .rd_summary  (bank_rd_summary[1]),
    .rd_state    (bank_rd_state[1]),
    .wr_book     (wr_book[1]),
    .wr_read     (wr_read[1]),
    .wr_write    (wr_write[1]),
    .wr_entry    (wr_entry),
    .wr_state    (wr_state),
    .wr_summary  (summary),
    .scrub       (scrub),
    .scrub_addr  (scrub_addr),
    .pass_start  (pass_start),
    .pass_slot   (pass_slot),
    .pass_epoch  (pass_epoch_held),
    .pass_active (bank_pass_active[1]),
    .hold        (bank_hold[1])
  );

  sum_bank u_bank2 (
    .clk         (bank_clk),
    .rst_n       (core_rst_n),
    .rd_valid    (bank_rd_valid[2]),
    .rd_entry    (bank_rd_entry[2]),
    .rd_summary  (bank_rd_summary[2]),
    .rd_state    (bank_rd_state[2]),
    .wr_book     (wr_book[2]),
    .wr_read     (wr_read[2]),
    .wr_write    (wr_write[2]),
    .wr_entry    (wr_entry),
    .wr_state    (wr_state),
    .wr_summary  (summary),
    .scrub       (scrub),
    .scrub_addr  (scrub_addr),
    .pass_start  (pass_start),
    .pass_slot   (pass_slot),
    .pass_epoch  (pass_epoch_held),
    .pass_active (bank_pass_active[2]),
    .hold        (bank_hold[2])
  );

  sum_bank u_bank3 (
    .clk         (bank_clk),
    .rst_n       (core_rst_n),
    .rd_valid    (bank_rd_valid[3]),
    .rd_entry    (bank_rd_entry[3]),
    .rd_summary  (bank_rd_summary[3]),
    .rd_state    (bank_rd_state[3]),
    .wr_book     (wr_book[3]),
    .wr_read     (wr_read[3]),
    .wr_write    (wr_write[3]),
    .wr_entry    (wr_entry),
    .wr_state    (wr_state),
    .wr_summary  (summary),
    .scrub       (scrub),
    .scrub_addr  (scrub_addr),
    .pass_start  (pass_start),
    .pass_slot   (pass_slot),
    .pass_epoch  (pass_epoch_held),
    .pass_active (bank_pass_active[3]),
    .hold        (bank_hold[3])
  );

  // BANK REQUESTS
  // Every term is a flop or a decode of flops. At idle none is set, so the summary and state
  // macros' clock pins see no edge.
  logic units_idle;

  assign bank_request = (bank_rd_valid != 4'd0) | (wr_book != 4'd0) | (wr_read != 4'd0) | (wr_write != 4'd0)
                      | pass_start | pass_busy | scrub;
  assign units_idle = !(ingest_busy | reduce_busy | writer_busy | queue_busy | walker_unit_busy | retire_busy
                      | pass_busy | scrub);

  // The check waits until the synchronized core reset has been seen asserted, because a random
  // start state can show it released before it has acted. The flag starts from its declaration.
  logic core_reset_seen = 1'b0;             // simulation only

  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && core_reset_seen && !scan_en) begin
      assert (!(units_idle & bank_enable));
    end
  end

  // CULL PATH
  logic                   head_valid;
  logic [127:0]           head_data;
  logic                   head_take;
  logic                   ret_take;
  logic [127:0]           ret_data;
  logic [ROWS-1:0][5:0]   win_row;
  logic [1:0][5:0]        win_col;
  logic [LANES-1:0]       win_inbox;
  logic [3:0]             win_banks;
  logic                   win_hold;
  logic [LANES-1:0]       win_untested;
  logic [LANES-1:0]       win_sent;
  logic [LANES-1:0][12:0] win_tile;
  logic [LANES-1:0][2:0]  win_dx;
  logic [LANES-1:0][2:0]  win_dy;
  logic [31:0]            plane_z0;
  logic [23:0]            plane_dzdx;
  logic [23:0]            plane_dzdy;
  logic [3:0]             plane_epoch;
  logic                   plane_greater;
  logic                   plane_or_equal;
  logic                   plane_blocked;
  logic                   retire_room;
  logic                   tok_valid;
  logic                   tok_last;
  logic                   tok_full;
  logic                   tok_direct;
  logic [2:0]             tok_ox;
  logic [2:0]             tok_oy;
  logic [2:0]             tok_w;
  logic [2:0]             tok_h;
  logic [LANES-1:0]       tok_sent;
  logic [LANES-1:0]       tok_untested;
  logic [LANES-1:0]       slot_cull;

  prim_queue u_queue (
    .clk         (queue_clk),
    .free_clk    (clk),
    .rst_n       (core_rst_n),
    .ports_ready (ports_ready),
    .prim_valid  (prim_valid),
    .prim_ready  (prim_ready),
    .prim_data   (prim_data),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (head_take),
    .ret_take    (ret_take),
    .ret_data    (ret_data),
    .busy        (queue_busy)
  );

  tile_walker #(
    .LANES (LANES)
  ) u_walker (
    .clk            (cull_clk),
    .rst_n          (core_rst_n),
    .cfg_parity     (cfg_parity),
    .cfg_cull_off   (cfg_cull_off),
    .cfg_dw_pass    (cfg_dw_pass),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_take      (head_take),
    .win_row        (win_row),
    .win_col        (win_col),
    .win_inbox      (win_inbox),
    .win_banks      (win_banks),
    .win_hold       (win_hold),
    .win_untested   (win_untested),
    .win_sent       (win_sent),
    .win_tile       (win_tile),
    .win_dx         (win_dx),
    .win_dy         (win_dy),
    .plane_z0       (plane_z0),
    .plane_dzdx     (plane_dzdx),
    .plane_dzdy     (plane_dzdy),
    .plane_epoch    (plane_epoch),
    .plane_greater  (plane_greater),
    .plane_or_equal (plane_or_equal),
    .plane_blocked  (plane_blocked),
    .retire_room    (retire_room),
    .tok_valid      (tok_valid),
    .tok_last       (tok_last),
    .tok_full       (tok_full),
    .tok_direct     (tok_direct),
    .tok_ox         (tok_ox),
    .tok_oy         (tok_oy),
    .tok_w          (tok_w),
    .tok_h          (tok_h),
    .tok_sent       (tok_sent),
    .tok_untested   (tok_untested),
    .pass_busy      (pass_busy),
    .pass_start     (pass_start),
    .pass_epoch     (pass_epoch),
    .cur_epoch      (cur_epoch),
    .walker_busy    (walker_busy),
    .ev_stall       (ev_stall),
    .err_bbox       (err_bbox),
    .st_rise        (st_rise),
    .st_fall        (st_fall),
    .busy           (walker_unit_busy)
  );

  cull_interlock #(
    .LANES (LANES)
  ) u_interlock (
    .cfg_parity   (cfg_parity),
    .win_row      (win_row),
    .win_col      (win_col),
    .win_inbox    (win_inbox),
    .win_banks    (win_banks),
    .writer_valid (writer_valid),
    .writer_tile  (writer_tile),
    .track_valid  (track_valid),
    .track_tile   (track_tile),
    .bank_hold    (bank_hold),
    .win_hold     (win_hold),
    .win_untested (win_untested)
  );

  cull_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk             (cull_clk),
    .rst_n           (core_rst_n),
    .win_sent        (win_sent),
    .win_tile        (win_tile),
    .win_dx          (win_dx),
    .win_dy          (win_dy),
    .plane_z0        (plane_z0),
    .plane_dzdx      (plane_dzdx),
    .plane_dzdy      (plane_dzdy),
    .plane_epoch     (plane_epoch),
    .plane_greater   (plane_greater),
    .plane_or_equal  (plane_or_equal),
    .plane_blocked   (plane_blocked),
    .bank_rd_valid   (bank_rd_valid),
    .bank_rd_entry   (bank_rd_entry),
    .bank_rd_summary (bank_rd_summary),
    .bank_rd_state   (bank_rd_state),
    .slot_cull       (slot_cull),
    .ev_tests        (ev_tests),
    .ev_culls        (ev_culls)
  );

  cull_retire #(
    .LANES (LANES)
  ) u_retire (
    .clk          (cull_clk),
    .free_clk     (clk),
    .rst_n        (core_rst_n),
    .tok_valid    (tok_valid),
    .tok_last     (tok_last),
    .tok_full     (tok_full),
    .tok_direct   (tok_direct),
    .tok_ox       (tok_ox),
    .tok_oy       (tok_oy),
    .tok_w        (tok_w),
    .tok_h        (tok_h),
    .tok_sent     (tok_sent),
    .tok_untested (tok_untested),
    .retire_room  (retire_room),
    .slot_cull    (slot_cull),
    .ret_take     (ret_take),
    .ret_data     (ret_data),
    .queue_busy   (queue_busy),
    .alloc_valid  (alloc_valid),
    .alloc_ready  (alloc_ready),
    .alloc_data   (alloc_data),
    .ev_record    (ev_record),
    .st_empty     (st_empty),
    .busy         (retire_busy)
  );

  // REGISTERS
  logic        req_toggle;
  logic        req_sync;
  logic [3:0]  req_index;
  logic        req_write;
  logic [3:0]  req_wdata;
  logic        ack_toggle;
  logic [31:0] regs_rdata;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (regs_link_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  cull_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk          (regs_clk),
    .rst_n        (core_rst_n),
    .link_rst_n   (regs_link_rst_n),
    .req          (req_sync),
    .req_index    (req_index),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack          (ack_toggle),
    .rdata        (regs_rdata),
    .cfg_enable   (cfg_enable),
    .cfg_parity   (cfg_parity),
    .cfg_cull_off (cfg_cull_off),
    .cfg_dw_pass  (cfg_dw_pass),
    .scrub_done   (scrub_done),
    .st_pass_busy (pass_busy),
    .st_epoch     (cur_epoch),
    .st_reloads   (st_reloads),
    .st_empty     (st_empty),
    .st_rise      (st_rise),
    .st_fall      (st_fall),
    .ev_record    (ev_record),
    .ev_tests     (ev_tests),
    .ev_culls     (ev_culls),
    .ev_stall     (ev_stall),
    .ev_reload    (ev_reload),
    .err_foreign  (err_foreign),
    .err_last     (err_last),
    .err_bbox     (err_bbox),
    .err_stale    (err_stale),
    .busy         (regs_busy)
  );

  ahb_slave u_ahb (
    .hclk          (hclk),
    .rst_n         (ahb_rst_n),
    .core_reset_n  (core_rst_hclk_n),
    .core_ready    (core_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .req           (req_toggle),
    .req_index     (req_index),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack_toggle),
    .rdata         (regs_rdata)
  );

endmodule
