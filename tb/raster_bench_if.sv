// Raster partition bench signals
interface raster_bench_if;
  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  longint       cycle;

  // Primitive input
  logic         prim_valid;
  logic         prim_ready;
  logic [255:0] prim_data;
  logic         prim_last;
  logic         prim_abort;

  // L2 master
  logic         l2_awvalid;
  logic         l2_awready;
  logic [39:0]  l2_awaddr;
  logic [7:0]   l2_awlen;
  logic         l2_wvalid;
  logic         l2_wready;
  logic [255:0] l2_wdata;
  logic         l2_wlast;
  logic         l2_bvalid;
  logic         l2_bready;
  logic [1:0]   l2_bresp;
  logic         l2_arvalid;
  logic         l2_arready;
  logic [39:0]  l2_araddr;
  logic [7:0]   l2_arlen;
  logic         l2_rvalid;
  logic         l2_rready;
  logic [255:0] l2_rdata;
  logic [1:0]   l2_rresp;
  logic         l2_rlast;

  // Registers
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

  // Scan
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;
endinterface
