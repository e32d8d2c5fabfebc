// Scrub after reset and the epoch pass's start and slots, shared by the four banks.
module bank_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pass_start,
  input  logic [3:0] pass_epoch_in,
  input  logic       walker_busy,
  input  logic [3:0] bank_pass_active,
  output logic       scrub,
  output logic [7:0] scrub_addr,
  output logic       scrub_done,
  output logic       pass_slot,             // banks may book their state macro
  output logic [3:0] pass_epoch,
  output logic       pass_busy
);

  // SCRUB
  logic [8:0] scrub_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_count <= 9'd0;
    end else if (!scrub_count[8]) begin
      scrub_count <= scrub_count + 9'd1;
    end
  end

  assign scrub = !scrub_count[8];
  assign scrub_addr = scrub_count[7:0];
  assign scrub_done = scrub_count[8];

  // PASS
  // While the walker is busy the pass books two cycles in eight, else every cycle.
  logic [2:0] phase;

  assign pass_busy = bank_pass_active != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
      pass_slot <= 1'b0;
    end else begin
      if (pass_busy) begin
        phase <= phase + 3'd1;
      end
      pass_slot <= !walker_busy | (phase[2:1] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_epoch <= pass_epoch_in;
    end
  end

endmodule
