// AHB-Lite register slave, AHB half of the toggle handshake to the core domain.
module ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,                // hresetn, synchronized
  input  logic        core_reset_n,         // rst_n, synchronized into hclk
  input  logic        core_ready,           // core domain out of reset, not synchronized

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,           // only ERROR and CTRL take data
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        req,
  output logic [3:0]  req_index,
  output logic        req_write,
  output logic [3:0]  req_wdata,
  input  logic        ack,                  // not synchronized
  input  logic [31:0] rdata                 // held by the core, not synchronized
);

  // CORE STATE
  // The synchronized pin reset drops core_up as early as the reset can reach the core's
  // half, and the crossed flag holds it low until the core has left reset.
  logic core_ok;
  logic core_up;
  logic link_rst_n;

  sync_2ff u_core_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (core_ok)
  );

  assign core_up = core_reset_n & core_ok;
  assign link_rst_n = rst_n & core_up;

  // ADDRESS PHASE
  // The address phase is captured even during reset, so a transfer that starts in the
  // first cycle after hresetn is released is held until the synchronized reset ends.
  logic take;
  logic bad_now;
  logic bad_held;
  logic early_take;                         // taken in the last reset cycle
  logic early_wait;                         // taken one cycle before that
  logic early;
  logic bad;
  logic issue;                              // first data cycle: write data, request
  logic ack_sync;

  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign bad_now = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | (ahb_haddr[11:6] != 6'd0)
                 | (ahb_haddr[5:2] > 4'd9);

  // The held fields change only while no request is open. The bus drives HREADY high as soon
  // as hresetn falls, and the core may still perform an open request until the reset has
  // crossed into clk, so the next address phase must not replace its index or direction.
  logic request_open;

  assign request_open = issue | (req != ack_sync);

  always_ff @(posedge hclk) begin
    if (ahb_hready & !request_open) begin
      req_index <= ahb_haddr[5:2];
      req_write <= ahb_hwrite;
      bad_held <= bad_now;
    end
  end

  always_ff @(posedge hclk) begin
    early_take <= !rst_n & take;
    early_wait <= !rst_n & early_take;
  end

  assign early = early_take | early_wait;
  assign bad = early ? bad_held : bad_now;

  // DATA PHASE
  // A core reset during a transfer ends it with ERROR. An acknowledge that crosses in
  // the same cycle loses to it, because the core's reset may have cleared the toggle.
  logic ready_q;
  logic done;

  assign done = !ready_q & !ahb_hresp & !issue & core_up & (ack_sync == req);

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      ahb_hresp <= 1'b0;
      issue <= 1'b0;
    end else if (ready_q) begin
      ready_q <= !(take | early);
      ahb_hresp <= (take | early) & (bad | !core_up);
      issue <= (take | early) & !bad & core_up;
    end else if (ahb_hresp) begin
      ready_q <= 1'b1;
    end else if (!core_up) begin
      ahb_hresp <= 1'b1;
      issue <= 1'b0;
    end else if (issue) begin
      issue <= 1'b0;
    end else if (done) begin
      ready_q <= 1'b1;
    end
  end

  assign ahb_hreadyout = ready_q & !early;

  // HANDSHAKE
  always_ff @(posedge hclk) begin
    if (!link_rst_n) begin
      req <= 1'b0;
    end else if (issue) begin
      req <= !req;
    end
  end

  always_ff @(posedge hclk) begin
    if (issue) begin
      req_wdata <= ahb_hwdata[3:0];
    end
  end

  sync_2ff u_ack_sync (
    .clk   (hclk),
    .rst_n (link_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  always_ff @(posedge hclk) begin
    if (done) begin
      ahb_hrdata <= rdata;
    end
  end

endmodule
