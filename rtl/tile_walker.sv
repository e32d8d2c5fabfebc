// Takes records from the queue, clips them to own columns and issues their windows.
module tile_walker
  import cull_pkg::*;
#(
  parameter int LANES = 4,
  localparam int ROWS = LANES / 2,
  localparam int JBITS = LANES == 4 ? 2 : 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      cfg_parity,
  input  logic                      cfg_cull_off,
  input  logic                      cfg_dw_pass,

  // QUEUE HEAD
  input  logic                      head_valid,
  input  logic [127:0]              head_data,
  output logic                      head_take,

  // INTERLOCK
  output logic [ROWS-1:0][5:0]      win_row,
  output logic [1:0][5:0]           win_col,
  output logic [LANES-1:0]          win_inbox,
  output logic [3:0]                win_banks,
  input  logic                      win_hold,
  input  logic [LANES-1:0]          win_untested,

  // WINDOW TO THE CROSSBAR
  output logic [LANES-1:0]          win_sent,
  output logic [LANES-1:0][12:0]    win_tile,
  output logic [LANES-1:0][2:0]     win_dx,
  output logic [LANES-1:0][2:0]     win_dy,
  output logic [31:0]               plane_z0,
  output logic [23:0]               plane_dzdx,
  output logic [23:0]               plane_dzdy,
  output logic [3:0]                plane_epoch,
  output logic                      plane_greater,
  output logic                      plane_or_equal,
  output logic                      plane_blocked,

  // TOKEN TO RETIRE
  input  logic                      retire_room,
  output logic                      tok_valid,
  output logic                      tok_last,
  output logic                      tok_full,
  output logic                      tok_direct,
  output logic [2:0]                tok_ox,
  output logic [2:0]                tok_oy,
  output logic [2:0]                tok_w,
  output logic [2:0]                tok_h,
  output logic [LANES-1:0]          tok_sent,
  output logic [LANES-1:0]          tok_untested,

  // EPOCH PASS
  input  logic                      pass_busy,
  output logic                      pass_start,
  output logic [3:0]                pass_epoch,
  output logic [3:0]                cur_epoch,
  output logic                      walker_busy,

  // EVENTS AND STATUS
  output logic                      ev_stall,
  output logic                      err_bbox,
  output logic                      st_rise,
  output logic                      st_fall,
  output logic                      busy
);

  // HEAD DECODE
  logic [2:0] head_func;
  logic [6:0] head_x0;
  logic [5:0] head_y0;
  logic [7:0] head_wide;          // x1 - x0, bit 7 set when negative
  logic [6:0] head_tall;          // y1 - y0, bit 6 set when negative
  logic       head_kind;
  logic       head_malformed;
  logic       head_full;
  logic       head_s;
  logic       head_tested;
  logic [5:0] head_cfirst;

  assign head_kind = head_data[KIND];
  assign head_func = head_data[FUNC_LSB +: 3];
  assign head_x0 = head_data[X0_LSB +: 7];
  assign head_y0 = head_data[Y0_LSB +: 6];
  assign head_wide = {1'b0, head_data[X1_LSB +: 7]} - {1'b0, head_x0};
  assign head_tall = {1'b0, head_data[Y1_LSB +: 6]} - {1'b0, head_y0};
  assign head_malformed = head_wide[7] | head_tall[6];
  assign head_full = ~head_kind & (head_malformed | (|head_wide[6:3]) | (|head_tall[5:3]));

  // The first own column is x0 or x0 + 1. A box with no own column is left to the
  // direct mask, which is then 0.
  assign head_s = head_x0[0] ^ cfg_parity;
  assign head_cfirst = head_x0[6:1] + {5'd0, head_x0[0] & ~cfg_parity};
  // Of the depth functions only LESS, LEQUAL, GREATER and GEQUAL have func[2] != func[0].
  // DW_PASS exempts depth-writing primitives from the test, as CULL_OFF does for all.
  assign head_tested = ~head_kind & ~head_full & ~head_data[NO_CULL] & (head_func[2] ^ head_func[0])
                     & ~cfg_cull_off & ~(cfg_dw_pass & head_data[DEPTH_WRITE])
                     & (head_wide[2:0] >= {2'b00, head_s});

  // RECORD REGISTER
  logic        cur_valid;
  logic        r_kind;
  logic        r_full;
  logic        r_tested;
  logic        r_malformed;
  logic [2:0]  r_func;
  logic        r_depth_write;
  logic [31:0] r_z0;
  logic [23:0] r_dzdx;
  logic [23:0] r_dzdy;
  logic [3:0]  r_epoch;
  logic [5:0]  r_cfirst;
  logic [5:0]  r_y0;
  logic        r_s;
  logic [2:0]  r_w;
  logic [2:0]  r_h;

  // WINDOW REGISTER
  logic                  w_i;
  logic [JBITS-1:0]      w_j;
  logic [ROWS-1:0][5:0]  w_row;
  logic [1:0][5:0]       w_col;
  logic [LANES-1:0]      w_inbox;
  logic [3:0]            w_banks;
  logic                  w_last;

  // WINDOW GEOMETRY
  // Window (i, j) holds local columns cfirst + 2i + {0, 1} and rows ROWS * j + {0, ROWS - 1}
  // of the box. Slot k is row k / 2, column k % 2, at dx = {i, k % 2, s}.
  typedef struct packed {
    logic                  i;
    logic [JBITS-1:0]      j;
    logic [ROWS-1:0][5:0]  row;
    logic [1:0][5:0]       col;
    logic [LANES-1:0]      inbox;
    logic [3:0]            banks;
    logic                  last;
  } window_t;

  function automatic window_t window_at(
    input logic             tested,
    input logic [5:0]       cfirst,
    input logic [5:0]       y0,
    input logic             s,
    input logic [2:0]       w,
    input logic [2:0]       h,
    input logic             i,
    input logic [JBITS-1:0] j
  );
    window_t    win;
    logic [2:0] dy;
    logic [2:0] top;
    win.i = i;
    win.j = j;
    win.banks = '0;
    for (int r = 0; r < ROWS; r++) begin
      win.row[r] = y0 + {3'd0, 3'(ROWS * j + r)};
    end
    for (int c = 0; c < 2; c++) begin
      win.col[c] = cfirst + {4'd0, i, 1'(c)};
    end
    for (int k = 0; k < LANES; k++) begin
      dy = 3'(ROWS * j + k / 2);
      win.inbox[k] = tested & ({i, 1'(k % 2), s} <= w) & (dy <= h);
      win.banks[{win.row[k / 2][0], win.col[k % 2][0]}] |= win.inbox[k];
    end
    top = 3'(ROWS * j + ROWS - 1);
    win.last = ~tested | ((i | ({2'b10, s} > w)) & (top >= h));
    return win;
  endfunction

  window_t head_win;
  window_t next_win;
  logic    next_i;
  logic [JBITS-1:0] next_j;

  assign head_win = window_at(head_tested, head_cfirst, head_y0, head_s, head_wide[2:0],
                              head_tall[2:0], 1'b0, '0);

  always_comb begin
    next_i = 1'b0;
    next_j = w_j + 1'b1;
    if (~w_i & ({2'b10, r_s} <= r_w)) begin
      next_i = 1'b1;
      next_j = w_j;
    end
  end

  assign next_win = window_at(1'b1, r_cfirst, r_y0, r_s, r_w, r_h, next_i, next_j);

  // ISSUE
  // Only the interlock's hold and pass_busy arrive late in the cycle; every other term
  // of issue comes from a register.
  logic rise;
  logic fall;
  logic pass_start_q;
  logic pass_wait;
  logic ready;
  logic issue;
  logic finish;
  logic load;

  assign ready = cur_valid & retire_room;
  assign pass_wait = r_kind & (pass_busy | pass_start_q);
  assign issue = ready & ~pass_wait & ~win_hold;
  assign finish = issue & w_last;
  assign load = ~cur_valid | finish;
  assign head_take = head_valid & load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else if (load) begin
      cur_valid <= head_valid;
    end
  end

  // The record and window registers load whenever the walker is free, also when no
  // record waits: cur_valid then stays 0 and nothing is issued from them. This keeps
  // head_valid out of their wide enable.
  always_ff @(posedge clk) begin
    if (load) begin
      r_kind <= head_kind;
      r_full <= head_full;
      r_tested <= head_tested;
      r_malformed <= head_malformed;
      r_func <= head_func;
      r_depth_write <= head_data[DEPTH_WRITE];
      r_z0 <= head_data[Z0_LSB +: 32];
      r_dzdx <= head_data[DZDX_LSB +: 24];
      r_dzdy <= head_data[DZDY_LSB +: 24];
      r_epoch <= head_data[3:0];
      r_cfirst <= head_cfirst;
      r_y0 <= head_y0;
      r_s <= head_s;
      r_w <= head_wide[2:0];
      r_h <= head_tall[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {w_i, w_j, w_row, w_col, w_inbox, w_banks, w_last} <= head_win;
    end else if (issue) begin
      {w_i, w_j, w_row, w_col, w_inbox, w_banks, w_last} <= next_win;
    end
  end

  // EPOCH AND DIRECTION FLAGS
  // A depth write by LESS or LEQUAL may lower depth (FALL), by GREATER or GEQUAL raise it
  // (RISE), by NOTEQUAL or ALWAYS do both: func[0] and func[2] give exactly these sets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_epoch <= '0;
      rise <= 1'b0;
      fall <= 1'b0;
    end else if (issue & r_kind) begin
      cur_epoch <= r_epoch;
      rise <= 1'b0;
      fall <= 1'b0;
    end else if (finish & r_depth_write) begin
      rise <= rise | r_func[2];
      fall <= fall | r_func[0];
    end
  end

  // pass_busy rises the cycle after pass_start, so a second EPOCH waits one cycle here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start_q <= 1'b0;
      err_bbox <= 1'b0;
      ev_stall <= 1'b0;
    end else begin
      pass_start_q <= issue & r_kind;
      err_bbox <= issue & ~r_kind & r_malformed;
      ev_stall <= ready & (pass_wait | win_hold);
    end
  end

  assign pass_start = pass_start_q;
  assign pass_epoch = cur_epoch + 4'd2;
  assign walker_busy = cur_valid & ~r_kind;
  assign st_rise = rise;
  assign st_fall = fall;
  assign busy = cur_valid | head_valid | pass_start_q | err_bbox;

  // OUTPUTS
  assign win_row = w_row;
  assign win_col = w_col;
  assign win_inbox = w_inbox;
  assign win_banks = w_banks;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      win_tile[k] = {w_row[k / 2], w_col[k % 2], cfg_parity};
      win_dx[k] = {w_i, 1'(k % 2), r_s};
      win_dy[k] = 3'(ROWS * w_j + k / 2);
    end
  end

  assign tok_sent = w_inbox & ~win_untested;
  assign tok_untested = win_untested;
  assign win_sent = issue ? tok_sent : '0;

  assign plane_z0 = r_z0;
  assign plane_dzdx = r_dzdx;
  assign plane_dzdy = r_dzdy;
  assign plane_epoch = cur_epoch;
  assign plane_greater = r_func[2];
  assign plane_or_equal = r_func[1];
  assign plane_blocked = r_func[2] ? fall : rise;

  assign tok_valid = issue;
  assign tok_last = w_last;
  assign tok_full = r_full;
  assign tok_direct = ~r_kind & ~r_full & ~r_tested;
  assign tok_ox = {w_i, 1'b0, r_s};
  assign tok_oy = 3'(ROWS * w_j);
  assign tok_w = r_w;
  assign tok_h = r_h;

endmodule
