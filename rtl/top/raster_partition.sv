// Raster partition
module raster_partition #(
  parameter int NUM_TILES = 12
) (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  // primitive input
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [255:0] prim_data,
  input  logic         prim_last,
  input  logic         prim_abort,
  // L2 master, AXI4
  output logic         l2_awvalid,
  input  logic         l2_awready,
  output logic [39:0]  l2_awaddr,
  output logic [7:0]   l2_awlen,
  output logic         l2_wvalid,
  input  logic         l2_wready,
  output logic [255:0] l2_wdata,
  output logic         l2_wlast,
  input  logic         l2_bvalid,
  output logic         l2_bready,
  input  logic [1:0]   l2_bresp,
  output logic         l2_arvalid,
  input  logic         l2_arready,
  output logic [39:0]  l2_araddr,
  output logic [7:0]   l2_arlen,
  input  logic         l2_rvalid,
  output logic         l2_rready,
  input  logic [255:0] l2_rdata,
  input  logic [1:0]   l2_rresp,
  input  logic         l2_rlast,
  // registers, AXI4-Lite
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_irq,
  // scan
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam int NUM_GROUPS = NUM_TILES / 4;
  localparam int ENGINE_GROUP = NUM_GROUPS / 2;

  // The raster tile's quad lattice (a period of three quad rows) and its local addresses serve three
  // rows of four tiles: any other count is refused at elaboration.
  if (NUM_TILES != 12) begin : gen_tile_count_refused
    $error("raster_partition: NUM_TILES = %0d is refused; the raster tile serves 12 tiles only", NUM_TILES);
  end

  // resets
  logic                      core_rst_n_port;
  logic [NUM_GROUPS-1:0]     core_rst_n_tree;
  logic                      reg_rst_n_port;

  // primitive chain
  logic [NUM_TILES:0]        chain_valid;
  logic [NUM_TILES:0]        chain_ready;
  logic [255:0]              chain_data [NUM_TILES+1];
  logic [NUM_TILES:0]        chain_last;
  logic [NUM_TILES:0]        chain_abort;
  logic [19:0]               tile_scan [NUM_TILES+1];

  // tile status
  logic [NUM_TILES-1:0]      tile_idle;
  logic [NUM_TILES-1:0]      stat_quad;
  logic [3*NUM_TILES-1:0]    stat_fragments;

  // bin bus
  logic                      bus_owner;
  logic [NUM_GROUPS-1:0]     bus_group;
  logic [3:0]                bus_wen;
  logic [3:0]                bus_ren;
  logic                      bus_clear;
  logic [5:0]                bus_addr;
  logic [255:0]              bus_data;
  logic [NUM_GROUPS-1:0]     group_owner;
  logic [3:0]                group_wen [NUM_GROUPS];
  logic [3:0]                group_ren [NUM_GROUPS];
  logic [NUM_GROUPS-1:0]     group_read;
  logic [NUM_GROUPS-1:0]     group_clear;
  logic [5:0]                group_addr [NUM_GROUPS];
  logic [255:0]              group_data [NUM_GROUPS];
  logic [63:0]               engine_rdata [NUM_TILES];
  logic [NUM_GROUPS-1:0]     return_valid;
  logic [256*NUM_GROUPS-1:0] return_data;

  // command and status
  logic                      hold_request;
  logic                      input_held;
  logic                      input_empty;
  logic                      tiles_idle;
  logic                      triangle_event;
  logic                      drop_event;
  logic                      stall_event;
  logic                      command_request;
  logic [3:0]                command_value;
  logic [31:0]               color_base;
  logic [31:0]               depth_base;
  logic [15:0]               color_pitch;
  logic [15:0]               depth_pitch;
  logic [31:0]               clear_color;
  logic [31:0]               clear_depth;
  logic                      perf_clear;
  logic                      mark_ack;
  logic                      engine_active;
  logic                      engine_error;
  logic                      engine_mark;
  logic                      write_beat;
  logic                      write_first;
  logic [31:0]               triangles;
  logic [31:0]               drop_count;
  logic [31:0]               fragments;
  logic [31:0]               quads;
  logic [31:0]               write_span;
  logic [31:0]               busy_cycles;
  logic [31:0]               stall_cycles;
  logic [31:0]               resolve_cycles;

  // Register the resets at the boundary
  reset_pipe #(
    .STAGES (1)
  ) u_core_reset_port (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n_port)
  );

  reset_pipe #(
    .STAGES (1)
  ) u_reg_reset_port (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_rst_n_port)
  );

  // Fan the core reset out to the groups
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_core_reset
    reset_pipe #(
      .STAGES (2)
    ) u_core_reset_tree (
      .clk       (clk),
      .rst_n_in  (core_rst_n_port),
      .rst_n_out (core_rst_n_tree[g])
    );
  end

  // Primitive input
  prim_input u_prim_input (
    .clk            (clk),
    .rst_n          (core_rst_n_port),
    .rst_n_port     (rst_n),
    .chain_rst_n    (core_rst_n_tree[0]),
    .scan_en        (scan_en),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_data      (prim_data),
    .prim_last      (prim_last),
    .prim_abort     (prim_abort),
    .chain_valid    (chain_valid[0]),
    .chain_ready    (chain_ready[0]),
    .chain_data     (chain_data[0]),
    .chain_last     (chain_last[0]),
    .chain_abort    (chain_abort[0]),
    .hold_request   (hold_request),
    .input_held     (input_held),
    .input_empty    (input_empty),
    .triangle_event (triangle_event),
    .drop_event     (drop_event),
    .stall_event    (stall_event)
  );

  assign chain_ready[NUM_TILES] = 1'b1;
  assign tile_scan[0] = scan_in[19:0];

  // Tiles and their buffers
  for (genvar t = 0; t < NUM_TILES; t++) begin : gen_tile
    logic         buf_ds_ren;
    logic         buf_col_ren;
    logic [5:0]   buf_raddr;
    logic [127:0] buf_ds_rdata;
    logic [127:0] buf_col_rdata;
    logic         buf_ds_wen;
    logic         buf_col_wen;
    logic [5:0]   buf_waddr;
    logic [127:0] buf_ds_wdata;
    logic [127:0] buf_col_wdata;
    logic [15:0]  buf_ds_wbe;
    logic [15:0]  buf_col_wbe;
    logic [3:0]   ram_ren;
    logic [5:0]   ram_raddr;
    logic [3:0]   ram_wen;
    logic [5:0]   ram_waddr;
    logic [255:0] ram_wdata;
    logic [31:0]  ram_wbe;
    logic [255:0] ram_rdata;

    raster_tile u_tile (
      .clk             (clk),
      .rst_n           (core_rst_n_tree[t/4]),
      .tile_id         (4'(t)),
      .chain_in_valid  (chain_valid[t]),
      .chain_in_ready  (chain_ready[t]),
      .chain_in_data   (chain_data[t]),
      .chain_in_last   (chain_last[t]),
      .chain_in_abort  (chain_abort[t]),
      .chain_out_valid (chain_valid[t+1]),
      .chain_out_ready (chain_ready[t+1]),
      .chain_out_data  (chain_data[t+1]),
      .chain_out_last  (chain_last[t+1]),
      .chain_out_abort (chain_abort[t+1]),
      .buf_ds_ren      (buf_ds_ren),
      .buf_col_ren     (buf_col_ren),
      .buf_raddr       (buf_raddr),
      .buf_ds_rdata    (buf_ds_rdata),
      .buf_col_rdata   (buf_col_rdata),
      .buf_ds_wen      (buf_ds_wen),
      .buf_col_wen     (buf_col_wen),
      .buf_waddr       (buf_waddr),
      .buf_ds_wdata    (buf_ds_wdata),
      .buf_col_wdata   (buf_col_wdata),
      .buf_ds_wbe      (buf_ds_wbe),
      .buf_col_wbe     (buf_col_wbe),
      .tile_idle       (tile_idle[t]),
      .stat_quad       (stat_quad[t]),
      .stat_fragments  (stat_fragments[3*t +: 3]),
      .scan_en         (scan_en),
      .scan_in         (tile_scan[t]),
      .scan_out        (tile_scan[t+1])
    );

    buffer_select u_buffer_select (
      .clk           (clk),
      .rst_n         (core_rst_n_tree[t/4]),
      .buf_ds_ren    (buf_ds_ren),
      .buf_col_ren   (buf_col_ren),
      .buf_raddr     (buf_raddr),
      .buf_ds_rdata  (buf_ds_rdata),
      .buf_col_rdata (buf_col_rdata),
      .buf_ds_wen    (buf_ds_wen),
      .buf_col_wen   (buf_col_wen),
      .buf_waddr     (buf_waddr),
      .buf_ds_wdata  (buf_ds_wdata),
      .buf_col_wdata (buf_col_wdata),
      .buf_ds_wbe    (buf_ds_wbe),
      .buf_col_wbe   (buf_col_wbe),
      .group_owner   (group_owner[t/4]),
      .group_wen     (group_wen[t/4]),
      .group_ren     (group_ren[t/4]),
      .group_clear   (group_clear[t/4]),
      .group_addr    (group_addr[t/4]),
      .group_lane    (group_data[t/4][64*(t%4) +: 64]),
      .engine_rdata  (engine_rdata[t]),
      .ram_ren       (ram_ren),
      .ram_raddr     (ram_raddr),
      .ram_wen       (ram_wen),
      .ram_waddr     (ram_waddr),
      .ram_wdata     (ram_wdata),
      .ram_wbe       (ram_wbe),
      .ram_rdata     (ram_rdata)
    );

    // Tile buffer SRAMs: depth upper, depth lower, colour upper, colour lower
    for (genvar s = 0; s < 4; s++) begin : gen_ram
      tile_ram u_tile_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .ren     (ram_ren[s]),
        .raddr   (ram_raddr),
        .rdata   (ram_rdata[64*s +: 64]),
        .wen     (ram_wen[s]),
        .waddr   (ram_waddr),
        .wdata   (ram_wdata[64*s +: 64]),
        .wbe     (ram_wbe[8*s +: 8])
      );
    end
  end

  // Bin bus stages, one fixed latency for every group
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : gen_group
    bin_bus_out u_bin_bus_out (
      .clk         (clk),
      .rst_n       (core_rst_n_tree[g]),
      .scan_en     (scan_en),
      .bus_owner   (bus_owner),
      .bus_select  (bus_group[g]),
      .bus_wen     (bus_wen),
      .bus_ren     (bus_ren),
      .bus_clear   (bus_clear),
      .bus_addr    (bus_addr),
      .bus_data    (bus_data),
      .group_owner (group_owner[g]),
      .group_wen   (group_wen[g]),
      .group_ren   (group_ren[g]),
      .group_read  (group_read[g]),
      .group_clear (group_clear[g]),
      .group_addr  (group_addr[g]),
      .group_data  (group_data[g])
    );

    bin_bus_return u_bin_bus_return (
      .clk          (clk),
      .rst_n        (core_rst_n_tree[g]),
      .scan_en      (scan_en),
      .group_read   (group_read[g]),
      .lane_data    ({engine_rdata[4*g+3], engine_rdata[4*g+2], engine_rdata[4*g+1], engine_rdata[4*g]}),
      .return_valid (return_valid[g]),
      .return_data  (return_data[256*g +: 256])
    );
  end

  // Bin engine
  bin_engine #(
    .NUM_TILES (NUM_TILES)
  ) u_bin_engine (
    .clk             (clk),
    .rst_n           (core_rst_n_tree[ENGINE_GROUP]),
    .rst_n_port      (rst_n),
    .scan_en         (scan_en),
    .command_request (command_request),
    .command_value   (command_value),
    .color_base      (color_base),
    .depth_base      (depth_base),
    .color_pitch     (color_pitch),
    .depth_pitch     (depth_pitch),
    .clear_color     (clear_color),
    .clear_depth     (clear_depth),
    .mark_ack        (mark_ack),
    .engine_active   (engine_active),
    .engine_error    (engine_error),
    .engine_mark     (engine_mark),
    .hold_request    (hold_request),
    .input_held      (input_held),
    .input_empty     (input_empty),
    .tile_idle       (tile_idle),
    .tiles_idle      (tiles_idle),
    .bus_owner       (bus_owner),
    .bus_group       (bus_group),
    .bus_wen         (bus_wen),
    .bus_ren         (bus_ren),
    .bus_clear       (bus_clear),
    .bus_addr        (bus_addr),
    .bus_data        (bus_data),
    .return_valid    (return_valid),
    .return_data     (return_data),
    .l2_awvalid      (l2_awvalid),
    .l2_awready      (l2_awready),
    .l2_awaddr       (l2_awaddr),
    .l2_awlen        (l2_awlen),
    .l2_wvalid       (l2_wvalid),
    .l2_wready       (l2_wready),
    .l2_wdata        (l2_wdata),
    .l2_wlast        (l2_wlast),
    .l2_bvalid       (l2_bvalid),
    .l2_bready       (l2_bready),
    .l2_bresp        (l2_bresp),
    .l2_arvalid      (l2_arvalid),
    .l2_arready      (l2_arready),
    .l2_araddr       (l2_araddr),
    .l2_arlen        (l2_arlen),
    .l2_rvalid       (l2_rvalid),
    .l2_rready       (l2_rready),
    .l2_rdata        (l2_rdata),
    .l2_rresp        (l2_rresp),
    .write_beat      (write_beat),
    .write_first     (write_first)
  );

  // Register block
  reg_block #(
    .NUM_TILES (NUM_TILES)
  ) u_reg_block (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (reg_rst_n_port),
    .rst_n_port      (reg_rst_n),
    .core_rst_n_port (rst_n),
    .scan_en         (scan_en),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_wdata       (cfg_wdata),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_bresp       (cfg_bresp),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_araddr      (cfg_araddr),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .cfg_irq         (cfg_irq),
    .command_request (command_request),
    .command_value   (command_value),
    .color_base      (color_base),
    .depth_base      (depth_base),
    .color_pitch     (color_pitch),
    .depth_pitch     (depth_pitch),
    .clear_color     (clear_color),
    .clear_depth     (clear_depth),
    .perf_clear      (perf_clear),
    .mark_ack        (mark_ack),
    .engine_active   (engine_active),
    .engine_error    (engine_error),
    .engine_mark     (engine_mark),
    .drop_event      (drop_event),
    .triangles       (triangles),
    .drop_count      (drop_count),
    .fragments       (fragments),
    .quads           (quads),
    .write_span      (write_span),
    .busy_cycles     (busy_cycles),
    .stall_cycles    (stall_cycles),
    .resolve_cycles  (resolve_cycles)
  );

  // Performance counters
  perf_counters #(
    .NUM_TILES (NUM_TILES)
  ) u_perf_counters (
    .clk             (clk),
    .rst_n           (core_rst_n_tree[0]),
    .input_rst_n     (core_rst_n_port),
    .perf_clear      (perf_clear),
    .triangle_event  (triangle_event),
    .drop_event      (drop_event),
    .stall_event     (stall_event),
    .stat_quad       (stat_quad),
    .stat_fragments  (stat_fragments),
    .tiles_idle      (tiles_idle),
    .command_running (engine_active),
    .write_beat      (write_beat),
    .write_first     (write_first),
    .triangles       (triangles),
    .drop_count      (drop_count),
    .fragments       (fragments),
    .quads           (quads),
    .write_span      (write_span),
    .busy_cycles     (busy_cycles),
    .stall_cycles    (stall_cycles),
    .resolve_cycles  (resolve_cycles)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 24'd0;

endmodule
