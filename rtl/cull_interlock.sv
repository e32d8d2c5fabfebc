// Checks a window against the reload writer, the announce tracker and the bank bookings.
module cull_interlock #(
  parameter int LANES = 4,
  localparam int ROWS = LANES / 2
) (
  input  logic                      cfg_parity,
  input  logic [ROWS-1:0][5:0]      win_row,        // tile rows of the window
  input  logic [1:0][5:0]           win_col,        // local columns of the window
  input  logic [LANES-1:0]          win_inbox,      // slot holds a tile of the box
  input  logic [3:0]                win_banks,      // banks read by the window
  input  logic                      writer_valid,
  input  logic [12:0]               writer_tile,
  input  logic [15:0]               track_valid,
  input  logic [15:0][12:0]         track_tile,
  input  logic [3:0]                bank_hold,
  output logic                      win_hold,
  output logic [LANES-1:0]          win_untested
);

  // Slot k sits in row k / 2 and column k % 2. Rows and columns are compared apart and
  // combined per slot, which halves the comparators of a full tile compare.

  // WRITER
  logic [ROWS-1:0] writer_row_hit;
  logic [1:0]      writer_col_hit;
  logic [LANES-1:0] writer_hit;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      writer_row_hit[r] = writer_tile[12:7] == win_row[r];
    end
    for (int c = 0; c < 2; c++) begin
      writer_col_hit[c] = writer_valid & (writer_tile[6:0] == {win_col[c], cfg_parity});
    end
    for (int k = 0; k < LANES; k++) begin
      writer_hit[k] = writer_row_hit[k / 2] & writer_col_hit[k % 2];
    end
  end

  assign win_hold = |(win_inbox & writer_hit) | |(win_banks & bank_hold);

  // TRACKER
  logic [ROWS-1:0][15:0] track_row_hit;
  logic [1:0][15:0]      track_col_hit;
  logic [LANES-1:0]      track_hit;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      for (int r = 0; r < ROWS; r++) begin
        track_row_hit[r][e] = track_tile[e][12:7] == win_row[r];
      end
      for (int c = 0; c < 2; c++) begin
        track_col_hit[c][e] = track_valid[e] & (track_tile[e][6:0] == {win_col[c], cfg_parity});
      end
    end
    for (int k = 0; k < LANES; k++) begin
      track_hit[k] = |(track_row_hit[k / 2] & track_col_hit[k % 2]);
    end
  end

  assign win_untested = win_inbox & track_hit;

endmodule
