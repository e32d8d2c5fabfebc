// AHB-Lite decoder and response mux for the two units' register windows.
module pair_ahb (
  input  logic        hclk,

  // AHB PORT
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // UNITS
  output logic        even_hsel,
  output logic        odd_hsel,
  output logic [11:0] unit_haddr,
  input  logic        even_hreadyout,
  input  logic [31:0] even_hrdata,
  input  logic        even_hresp,
  input  logic        odd_hreadyout,
  input  logic [31:0] odd_hrdata,
  input  logic        odd_hresp
);

  // DECODE
  // Bit 8 picks the unit and is cleared at the units, whose slaves answer ERROR when
  // haddr[11:6] is not 0. Offsets above 0x1FF keep bits 11:9 and get that ERROR.
  assign even_hsel = ahb_hsel & ~ahb_haddr[8];
  assign odd_hsel = ahb_hsel & ahb_haddr[8];
  assign unit_haddr = {ahb_haddr[11:9], 1'b0, ahb_haddr[7:0]};

  // DATA-PHASE SELECT
  // The select has no reset. The units' slaves take an address phase in their last two reset
  // cycles, and a select held in reset would route that phase's response from the wrong unit.
  logic odd_selected;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      odd_selected <= ahb_haddr[8];
    end
  end

  // RESPONSE
  assign ahb_hreadyout = odd_selected ? odd_hreadyout : even_hreadyout;
  assign ahb_hrdata = odd_selected ? odd_hrdata : even_hrdata;
  assign ahb_hresp = odd_selected ? odd_hresp : even_hresp;

endmodule
