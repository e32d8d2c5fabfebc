  // PORTS AT REST
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  logic         dep_ann_valid = 0;
  logic [12:0]  dep_ann_tile = 0;
  logic [3:0]   dep_ann_epoch = 0;
  logic [2:0]   dep_ann_func = 0;
  logic         dep_valid = 0;
  logic [511:0] dep_data = 0;
  logic         dep_last = 0;
  logic         prim_valid = 0;
  logic [127:0] prim_data = 0;
  logic         alloc_ready = 1;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 0;
  logic [3:0]   ahb_hprot = 0;
  logic [31:0]  ahb_hwdata = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;

  wire          dep_ann_ready;
  wire          dep_ready;
  wire          prim_ready;
  wire          alloc_valid;
  wire [191:0]  alloc_data;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hresp;
  wire [15:0]   scan_out;

  assign ahb_hready = ahb_hreadyout;

  hiz_cull dut (.*);
