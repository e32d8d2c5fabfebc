// Books the tile's bank and sequences its state read and its summary and state write.
module rld_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tile_done,
  input  logic [12:0] head_tile,
  input  logic [3:0]  head_epoch,
  input  logic [2:0]  head_func,
  input  logic        head_stale,
  input  logic [3:0]  cur_epoch,
  input  logic        cfg_parity,

  output logic        writer_valid,
  output logic [12:0] writer_tile,
  output logic [3:0]  wr_book,              // bank held for the next two cycles' windows
  output logic [3:0]  wr_read,              // state read presented
  output logic [3:0]  wr_write,             // summary and merged state write presented
  output logic [9:0]  wr_entry,
  output logic [6:0]  wr_state,             // {func, epoch} of the new state byte

  output logic        ev_reload,
  output logic        finish,               // a reload is written or discarded
  output logic        err_stale,
  output logic        err_foreign,
  output logic        busy
);

  // DISCARDS
  logic stale;
  logic foreign;
  logic take;
  logic doomed;

  assign stale = head_stale | (head_epoch == cur_epoch + 4'd2);
  assign foreign = head_tile[0] != cfg_parity;
  assign take = tile_done & !stale & !foreign;
  assign err_foreign = tile_done & foreign;

  // An EPOCH can make the tile in flight late up to the cycle of its state read. Its write
  // is then dropped, since that EPOCH's pass starts a cycle later and may pass the word
  // before the write lands.
  assign doomed = state_epoch == cur_epoch + 4'd2;
  assign err_stale = (tile_done & stale) | ((wr_read != 4'd0) & doomed);

  // SEQUENCE
  // Each stage is held per bank, so the banks' port selects come straight from flops.
  logic [3:0] take_bank;
  logic [2:0] state_func;
  logic [3:0] state_epoch;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      take_bank[b] = take & ({head_tile[7], head_tile[1]} == b[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_book <= 4'd0;
      wr_read <= 4'd0;
      wr_write <= 4'd0;
      writer_valid <= 1'b0;
    end else begin
      wr_book <= take_bank;
      wr_read <= wr_book;
      wr_write <= doomed ? 4'd0 : wr_read;
      writer_valid <= take | (wr_book != 4'd0) | (wr_read != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      writer_tile <= head_tile;
      state_func <= head_func;
      state_epoch <= head_epoch;
    end
  end

  // Tile {y, x} with local column c = x[6:1] sits in bank {y[0], c[0]} at entry
  // {y[5:1], c[5:1]}.
  assign wr_entry = {writer_tile[12:8], writer_tile[6:2]};
  assign wr_state = {state_func, state_epoch};

  assign ev_reload = wr_write != 4'd0;
  assign finish = ev_reload | err_stale | err_foreign;
  assign busy = writer_valid;

endmodule
