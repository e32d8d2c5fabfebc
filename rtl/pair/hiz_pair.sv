// Dual-unit cluster: two hardened hiz_cull units behind one unit's interface.
module hiz_pair (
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

  // RESET
  // The pair's only hclk register is the data-phase select, which has no reset, so only
  // rst_n is synchronized here.
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // PRIMITIVE BROADCAST
  logic         even_prim_valid;
  logic         even_prim_ready;
  logic         odd_prim_valid;
  logic         odd_prim_ready;
  logic [127:0] unit_prim_data;

  pair_broadcast u_broadcast (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .prim_valid (prim_valid),
    .prim_ready (prim_ready),
    .prim_data  (prim_data),
    .even_valid (even_prim_valid),
    .even_ready (even_prim_ready),
    .odd_valid  (odd_prim_valid),
    .odd_ready  (odd_prim_ready),
    .record     (unit_prim_data)
  );

  // RELOAD STEERING
  logic         even_ann_valid;
  logic         even_ann_ready;
  logic         odd_ann_valid;
  logic         odd_ann_ready;
  logic [12:0]  unit_ann_tile;
  logic [3:0]   unit_ann_epoch;
  logic [2:0]   unit_ann_func;
  logic         even_dep_valid;
  logic         even_dep_ready;
  logic         odd_dep_valid;
  logic         odd_dep_ready;
  logic [511:0] unit_dep_data;
  logic         unit_dep_last;

  pair_reload u_reload (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .dep_ann_valid   (dep_ann_valid),
    .dep_ann_ready   (dep_ann_ready),
    .dep_ann_tile    (dep_ann_tile),
    .dep_ann_epoch   (dep_ann_epoch),
    .dep_ann_func    (dep_ann_func),
    .dep_valid       (dep_valid),
    .dep_ready       (dep_ready),
    .dep_data        (dep_data),
    .dep_last        (dep_last),
    .even_ann_valid  (even_ann_valid),
    .even_ann_ready  (even_ann_ready),
    .odd_ann_valid   (odd_ann_valid),
    .odd_ann_ready   (odd_ann_ready),
    .ann_tile        (unit_ann_tile),
    .ann_epoch       (unit_ann_epoch),
    .ann_func        (unit_ann_func),
    .even_beat_valid (even_dep_valid),
    .even_beat_ready (even_dep_ready),
    .odd_beat_valid  (odd_dep_valid),
    .odd_beat_ready  (odd_dep_ready),
    .beat_data       (unit_dep_data),
    .beat_last       (unit_dep_last)
  );

  // JOIN
  logic         even_alloc_valid;
  logic         even_alloc_ready;
  logic [191:0] even_alloc_data;
  logic         odd_alloc_valid;
  logic         odd_alloc_ready;
  logic [191:0] odd_alloc_data;

  pair_join u_join (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .even_valid  (even_alloc_valid),
    .even_ready  (even_alloc_ready),
    .even_data   (even_alloc_data),
    .odd_valid   (odd_alloc_valid),
    .odd_ready   (odd_alloc_ready),
    .odd_data    (odd_alloc_data),
    .alloc_valid (alloc_valid),
    .alloc_ready (alloc_ready),
    .alloc_data  (alloc_data)
  );

  // AHB DECODER
  logic        even_hsel;
  logic        odd_hsel;
  logic [11:0] unit_haddr;
  logic        even_hreadyout;
  logic [31:0] even_hrdata;
  logic        even_hresp;
  logic        odd_hreadyout;
  logic [31:0] odd_hrdata;
  logic        odd_hresp;

  pair_ahb u_ahb (
    .hclk           (hclk),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .even_hsel      (even_hsel),
    .odd_hsel       (odd_hsel),
    .unit_haddr     (unit_haddr),
    .even_hreadyout (even_hreadyout),
    .even_hrdata    (even_hrdata),
    .even_hresp     (even_hresp),
    .odd_hreadyout  (odd_hreadyout),
    .odd_hrdata     (odd_hrdata),
    .odd_hresp      (odd_hresp)
  );

  // UNITS
  // Each scan chain runs through u_even, then u_odd, then the pair's own flops, which the
  // layout stitches in before scan_out. Scan added after synthesis may rewire only the ports,
  // so the pair's flops cannot stand ahead of a unit's scan_in pin.
  logic [15:0] chain_middle;

  hiz_cull u_even (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .dep_ann_valid (even_ann_valid),
    .dep_ann_ready (even_ann_ready),
    .dep_ann_tile  (unit_ann_tile),
    .dep_ann_epoch (unit_ann_epoch),
    .dep_ann_func  (unit_ann_func),
    .dep_valid     (even_dep_valid),
    .dep_ready     (even_dep_ready),
    .dep_data      (unit_dep_data),
    .dep_last      (unit_dep_last),
    .prim_valid    (even_prim_valid),
    .prim_ready    (even_prim_ready),
    .prim_data     (unit_prim_data),
    .alloc_valid   (even_alloc_valid),
    .alloc_ready   (even_alloc_ready),
    .alloc_data    (even_alloc_data),
    .ahb_hsel      (even_hsel),
    .ahb_haddr     (unit_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (even_hreadyout),
    .ahb_hrdata    (even_hrdata),
    .ahb_hresp     (even_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (chain_middle)
  );

  hiz_cull u_odd (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .dep_ann_valid (odd_ann_valid),
    .dep_ann_ready (odd_ann_ready),
    .dep_ann_tile  (unit_ann_tile),
    .dep_ann_epoch (unit_ann_epoch),
    .dep_ann_func  (unit_ann_func),
    .dep_valid     (odd_dep_valid),
    .dep_ready     (odd_dep_ready),
    .dep_data      (unit_dep_data),
    .dep_last      (unit_dep_last),
    .prim_valid    (odd_prim_valid),
    .prim_ready    (odd_prim_ready),
    .prim_data     (unit_prim_data),
    .alloc_valid   (odd_alloc_valid),
    .alloc_ready   (odd_alloc_ready),
    .alloc_data    (odd_alloc_data),
    .ahb_hsel      (odd_hsel),
    .ahb_haddr     (unit_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (odd_hreadyout),
    .ahb_hrdata    (odd_hrdata),
    .ahb_hresp     (odd_hresp),
    .scan_en       (scan_en),
    .scan_in       (chain_middle),
    .scan_out      (scan_out)
  );

endmodule
