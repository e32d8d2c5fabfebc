// One summary bank: four summary macros, the state macro and their port arbitration.
module sum_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_valid,             // lane read, presented in C3
  input  logic [9:0]  rd_entry,
  output logic [63:0] rd_summary,           // C4
  output logic [31:0] rd_state,             // C4

  input  logic        wr_book,
  input  logic        wr_read,
  input  logic        wr_write,
  input  logic [9:0]  wr_entry,
  input  logic [6:0]  wr_state,
  input  logic [63:0] wr_summary,

  input  logic        scrub,
  input  logic [7:0]  scrub_addr,
  input  logic        pass_start,
  input  logic        pass_slot,
  input  logic [3:0]  pass_epoch,
  output logic        pass_active,
  output logic        hold
);

  // BOOKINGS
  // A booking in cycle t takes the macro access presented in t+1, which a window issued
  // in t would otherwise use. The writer always wins, and the pass books only where
  // its slot allows.
  logic pass_own;                           // this cycle's access belongs to the pass

  assign hold = wr_book | wr_read | (pass_active & pass_slot);

  // EPOCH PASS
  // The pass reads one state word, and in the next access clears the valid bit of every
  // byte of the pass epoch. A word without such a byte needs no write, so that access
  // reads the next word instead. A read whose write cannot follow at once is repeated
  // later, because the writer may change the word in between.
  logic       pass_read;                    // rd_state holds the word at pass_ptr
  logic [7:0] pass_ptr;
  logic [3:0] byte_hit;
  logic       pass_write;
  logic       word_done;
  logic       advance;
  logic       finish;
  logic       pass_fetch;
  logic [7:0] pass_next;
  logic [7:0] pass_plus;
  logic [31:0] cleared;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      byte_hit[k] = rd_state[8 * k + 7] & (rd_state[8 * k +: 4] == pass_epoch);
      cleared[8 * k +: 8] = {rd_state[8 * k + 7] & !byte_hit[k], rd_state[8 * k +: 7]};
    end
  end

  assign pass_write = pass_own & pass_read & (byte_hit != 4'd0);
  assign word_done = pass_read & (byte_hit == 4'd0);
  assign advance = pass_write | word_done;
  assign finish = advance & (pass_ptr == 8'hFF);
  assign pass_plus = pass_ptr + 8'd1;
  assign pass_next = advance ? pass_plus : pass_ptr;
  assign pass_fetch = pass_own & pass_active & !pass_write & !finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_own <= 1'b0;
      pass_read <= 1'b0;
      pass_ptr <= 8'd0;
    end else begin
      pass_own <= pass_active & pass_slot & !wr_book & !wr_read;
      pass_read <= pass_fetch;
      pass_ptr <= pass_next;
      if (pass_start) begin
        pass_active <= 1'b1;
      end else if (finish) begin
        pass_active <= 1'b0;
      end
    end
  end

  // STATE MACRO
  logic        state_ce;
  logic        state_we;
  logic [7:0]  state_addr;
  logic [31:0] state_wdata;
  logic [31:0] merged;

  // The written byte is picked by compare, not by a variable part-select. Yosys writes such
  // a select as a part-select from a negative offset, which Verilator reads as zero.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      merged[8 * k +: 8] = (wr_entry[1:0] == k[1:0]) ? {1'b1, wr_state} : rd_state[8 * k +: 8];
    end
  end

  // Only the pass's enable, write and data wait for the state word just read; its
  // address is the word read, or the next one when that needs no write.
  always_comb begin
    state_ce = 1'b1;
    state_we = 1'b1;
    state_addr = wr_entry[9:2];
    state_wdata = merged;
    if (scrub) begin
      state_addr = scrub_addr;
      state_wdata = 32'd0;
    end else if (wr_read) begin
      state_we = 1'b0;
    end else if (pass_own & pass_active) begin
      state_ce = pass_write | pass_fetch;
      state_we = pass_write;
      state_addr = word_done ? pass_plus : pass_ptr;
      state_wdata = cleared;
    end else if (!wr_write) begin
      state_ce = rd_valid;
      state_we = 1'b0;
      state_addr = rd_entry[9:2];
    end
  end

  // Assertions wait until the synchronized reset has been seen asserted at an edge, because a
  // random start state can show rst_n released before the reset has acted. The flag takes its
  // first value from its declaration, not from a reset, since the random starts include all ones.
  logic reset_seen = 1'b0;                  // simulation only

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A lane read always has the state macro to itself, because every other owner of the port
  // holds the walker a cycle ahead.
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!rd_valid | (state_ce & !state_we & (state_addr == rd_entry[9:2])));
    end
  end

  sram_256x32 u_state (
    .clk   (clk),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (rd_state)
  );

  // SUMMARY MACROS
  logic [3:0]       sum_ce;
  logic [7:0]       sum_addr;
  logic [3:0][63:0] sum_rdata;
  logic [1:0]       rd_select;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sum_ce[m] = (wr_write & (wr_entry[9:8] == m[1:0])) | (rd_valid & (rd_entry[9:8] == m[1:0]));
    end
  end

  assign sum_addr = wr_write ? wr_entry[7:0] : rd_entry[7:0];

  sram_256x64 u_sum0 (
    .clk   (clk),
    .ce    (sum_ce[0]),
    .we    (wr_write),
    .addr  (sum_addr),
    .wdata (wr_summary),
    .rdata (sum_rdata[0])
  );

  sram_256x64 u_sum1 (
    .clk   (clk),
    .ce    (sum_ce[1]),
    .we    (wr_write),
    .addr  (sum_addr),
    .wdata (wr_summary),
    .rdata (sum_rdata[1])
  );

  sram_256x64 u_sum2 (
    .clk   (clk),
    .ce    (sum_ce[2]),
    .we    (wr_write),
    .addr  (sum_addr),
    .wdata (wr_summary),
    .rdata (sum_rdata[2])
  );

  sram_256x64 u_sum3 (
    .clk   (clk),
    .ce    (sum_ce[3]),
    .we    (wr_write),
    .addr  (sum_addr),
    .wdata (wr_summary),
    .rdata (sum_rdata[3])
  );

  // LANE READ DATA
  always_ff @(posedge clk) begin
    if (rd_valid) begin
      rd_select <= rd_entry[9:8];
    end
  end

  assign rd_summary = sum_rdata[rd_select];

endmodule
