// Raster tile
module raster_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   tile_id,
  // primitive chain, west side
  input  logic         chain_in_valid,
  output logic         chain_in_ready,
  input  logic [255:0] chain_in_data,
  input  logic         chain_in_last,
  input  logic         chain_in_abort,
  // primitive chain, east side
  output logic         chain_out_valid,
  input  logic         chain_out_ready,
  output logic [255:0] chain_out_data,
  output logic         chain_out_last,
  output logic         chain_out_abort,
  // tile buffer
  output logic         buf_ds_ren,
  output logic         buf_col_ren,
  output logic [5:0]   buf_raddr,
  input  logic [127:0] buf_ds_rdata,
  input  logic [127:0] buf_col_rdata,
  output logic         buf_ds_wen,
  output logic         buf_col_wen,
  output logic [5:0]   buf_waddr,
  output logic [127:0] buf_ds_wdata,
  output logic [127:0] buf_col_wdata,
  output logic [15:0]  buf_ds_wbe,
  output logic [15:0]  buf_col_wbe,
  // status
  output logic         tile_idle,
  output logic         stat_quad,
  output logic [2:0]   stat_fragments,
  // scan
  input  logic         scan_en,
  // The chains are stitched in the layout, so nothing reads scan_in here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  logic       reset_n;
  logic [3:0] tile_position;

  // Register the reset and the tile number before they fan out
  always_ff @(posedge clk) begin
    reset_n       <= rst_n;
    tile_position <= tile_id;
  end

  // Chain stage
  logic queue_beat_valid;
  logic queue_beat_ready;
  logic chain_busy;

  chain_stage u_chain (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .in_valid    (chain_in_valid),
    .in_ready    (chain_in_ready),
    .in_data     (chain_in_data),
    .in_last     (chain_in_last),
    .in_abort    (chain_in_abort),
    .out_valid   (chain_out_valid),
    .out_ready   (chain_out_ready),
    .out_data    (chain_out_data),
    .out_last    (chain_out_last),
    .out_abort   (chain_out_abort),
    .queue_valid (queue_beat_valid),
    .queue_ready (queue_beat_ready),
    .busy        (chain_busy)
  );

  // Triangle queue
  logic [2:0][748:0] slot_data;
  logic [2:0][287:0] slot_edges;
  logic [2:0][23:0]  slot_box;
  logic [2:0][383:0] slot_planes;
  logic [2:0][52:0]  slot_state;
  logic              fill_valid;
  logic [2:0]        fill_slot;
  logic              fill_keep;
  logic              head_valid;
  logic [2:0]        head_slot;
  logic              head_open;
  logic              release_first_valid;
  logic [2:0]        release_first_slot;
  logic              release_rest_valid;
  logic [2:0]        release_rest_slot;
  logic              queue_busy;

  triangle_queue u_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .beat_valid    (queue_beat_valid),
    .beat_ready    (queue_beat_ready),
    .beat_data     (chain_out_data),
    .beat_last     (chain_out_last),
    .beat_abort    (chain_out_abort),
    .slot_data           (slot_data),
    .fill_valid          (fill_valid),
    .fill_slot           (fill_slot),
    .fill_keep           (fill_keep),
    .head_valid          (head_valid),
    .head_slot           (head_slot),
    .head_open           (head_open),
    .release_first_valid (release_first_valid),
    .release_first_slot  (release_first_slot),
    .release_rest_valid  (release_rest_valid),
    .release_rest_slot   (release_rest_slot),
    .busy                (queue_busy)
  );

  // Split each slot into the fields of the triangle word
  for (genvar s = 0; s < 3; s++) begin : g_slot_fields
    assign slot_edges[s]  = slot_data[s][287:0];
    assign slot_planes[s] = slot_data[s][671:288];
    assign slot_box[s]    = slot_data[s][695:672];
    assign slot_state[s]  = slot_data[s][748:696];
  end

  // Quad scan
  logic       place_valid;
  logic [2:0] place_slot;
  logic [4:0] place_x;
  logic [4:0] place_y;
  logic       scan_valid;
  logic       scan_end;
  logic       scan_ready;
  logic [2:0] scan_slot;
  logic [5:0] scan_addr;
  logic [3:0] scan_mask;
  logic       scan_busy;

  // The box S[23:0] is bits 183:160 of the third beat.
  quad_scan u_scan (
    .clk                 (clk),
    .rst_n               (reset_n),
    .tile_id             (tile_position),
    .fill_valid          (fill_valid),
    .fill_slot           (fill_slot),
    .fill_box            (chain_out_data[183:160]),
    .fill_keep           (fill_keep),
    .head_valid          (head_valid),
    .head_slot           (head_slot),
    .head_open           (head_open),
    .slot_edges          (slot_edges),
    .slot_box            (slot_box),
    .release_first_valid (release_first_valid),
    .release_first_slot  (release_first_slot),
    .place_valid         (place_valid),
    .place_slot          (place_slot),
    .place_x             (place_x),
    .place_y             (place_y),
    .scan_valid          (scan_valid),
    .scan_end            (scan_end),
    .scan_ready          (scan_ready),
    .scan_slot           (scan_slot),
    .scan_addr           (scan_addr),
    .scan_mask           (scan_mask),
    .busy                (scan_busy)
  );

  // Plane interpolation
  logic         quad_valid;
  logic         quad_ready;
  logic [5:0]   quad_addr;
  logic [3:0]   quad_mask;
  logic [95:0]  quad_depth;
  logic [127:0] quad_color;
  logic [52:0]  quad_state;
  logic         interp_busy;

  plane_interp u_interp (
    .clk                (clk),
    .rst_n              (reset_n),
    .place_valid        (place_valid),
    .place_slot         (place_slot),
    .place_x            (place_x),
    .place_y            (place_y),
    .scan_valid         (scan_valid),
    .scan_end           (scan_end),
    .scan_ready         (scan_ready),
    .scan_slot          (scan_slot),
    .scan_addr          (scan_addr),
    .scan_mask          (scan_mask),
    .slot_planes        (slot_planes),
    .slot_state         (slot_state),
    .quad_valid         (quad_valid),
    .quad_ready         (quad_ready),
    .quad_addr          (quad_addr),
    .quad_mask          (quad_mask),
    .quad_depth         (quad_depth),
    .quad_color         (quad_color),
    .quad_state         (quad_state),
    .release_rest_valid (release_rest_valid),
    .release_rest_slot  (release_rest_slot),
    .busy               (interp_busy)
  );

  // Order stage
  logic         issue_valid;
  logic [5:0]   issue_addr;
  logic [3:0]   issue_mask;
  logic [95:0]  issue_depth;
  logic [127:0] issue_color;
  logic [52:0]  issue_state;
  logic         write_valid;
  logic         backend_idle;

  order_scoreboard u_order (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .quad_valid   (quad_valid),
    .quad_ready   (quad_ready),
    .quad_addr    (quad_addr),
    .quad_mask    (quad_mask),
    .quad_depth   (quad_depth),
    .quad_color   (quad_color),
    .quad_state   (quad_state),
    .issue_valid  (issue_valid),
    .issue_addr   (issue_addr),
    .issue_mask   (issue_mask),
    .issue_depth  (issue_depth),
    .issue_color  (issue_color),
    .issue_state  (issue_state),
    .write_valid  (write_valid),
    .write_bucket (buf_waddr[3:0]),
    .backend_idle (backend_idle)
  );

  // Tile buffer read and write
  logic [127:0] read_ds;
  logic [127:0] read_color;
  logic         blend_valid;
  logic [5:0]   blend_addr;
  logic [127:0] blend_ds;
  logic [15:0]  blend_ds_be;
  logic [127:0] blend_color;
  logic [15:0]  blend_color_be;
  logic [3:0]   blend_pass;
  logic         history_valid;
  logic [5:0]   history_addr;
  logic [127:0] history_ds;

  buffer_port u_buffer (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_addr     (issue_addr),
    .issue_blend    (issue_state[40]),
    .buf_ds_ren     (buf_ds_ren),
    .buf_col_ren    (buf_col_ren),
    .buf_raddr      (buf_raddr),
    .buf_ds_rdata   (buf_ds_rdata),
    .buf_col_rdata  (buf_col_rdata),
    .read_ds        (read_ds),
    .read_color     (read_color),
    .blend_valid    (blend_valid),
    .blend_addr     (blend_addr),
    .blend_ds       (blend_ds),
    .blend_ds_be    (blend_ds_be),
    .blend_color    (blend_color),
    .blend_color_be (blend_color_be),
    .blend_pass     (blend_pass),
    .buf_ds_wen     (buf_ds_wen),
    .buf_col_wen    (buf_col_wen),
    .buf_waddr      (buf_waddr),
    .buf_ds_wdata   (buf_ds_wdata),
    .buf_col_wdata  (buf_col_wdata),
    .buf_ds_wbe     (buf_ds_wbe),
    .buf_col_wbe    (buf_col_wbe),
    .write_valid    (write_valid),
    .history_valid  (history_valid),
    .history_addr   (history_addr),
    .history_ds     (history_ds),
    .stat_quad      (stat_quad),
    .stat_fragments (stat_fragments)
  );

  // Depth and stencil test
  logic         test_valid;
  logic [5:0]   test_addr;
  logic [127:0] test_ds;
  logic [15:0]  test_ds_be;
  logic [3:0]   test_pass;
  logic [127:0] test_src_color;
  logic [127:0] test_dst_color;
  logic [9:0]   test_src_select;
  logic [9:0]   test_dst_select;
  logic [31:0]  test_saturate;
  logic [3:0]   test_color_mask;
  logic         stage1_valid;
  logic [5:0]   stage1_addr;
  logic [127:0] stage1_ds;

  depth_stencil_test u_test (
    .clk             (clk),
    .rst_n           (reset_n),
    .issue_valid     (issue_valid),
    .issue_addr      (issue_addr),
    .issue_mask      (issue_mask),
    .issue_depth     (issue_depth),
    .issue_color     (issue_color),
    .issue_state     (issue_state),
    .read_ds         (read_ds),
    .read_color      (read_color),
    .stage1_valid    (stage1_valid),
    .stage1_addr     (stage1_addr),
    .stage1_ds       (stage1_ds),
    .blend_valid     (blend_valid),
    .blend_addr      (blend_addr),
    .blend_ds        (blend_ds),
    .write_valid     (write_valid),
    .write_addr      (buf_waddr),
    .write_ds        (buf_ds_wdata),
    .history_valid   (history_valid),
    .history_addr    (history_addr),
    .history_ds      (history_ds),
    .test_valid      (test_valid),
    .test_addr       (test_addr),
    .test_ds         (test_ds),
    .test_ds_be      (test_ds_be),
    .test_pass       (test_pass),
    .test_src_color  (test_src_color),
    .test_dst_color  (test_dst_color),
    .test_src_select (test_src_select),
    .test_dst_select (test_dst_select),
    .test_saturate   (test_saturate),
    .test_color_mask (test_color_mask)
  );

  // Blend
  blend_unit u_blend (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_valid      (test_valid),
    .test_addr       (test_addr),
    .test_ds         (test_ds),
    .test_ds_be      (test_ds_be),
    .test_pass       (test_pass),
    .test_src_color  (test_src_color),
    .test_dst_color  (test_dst_color),
    .test_src_select (test_src_select),
    .test_dst_select (test_dst_select),
    .test_saturate   (test_saturate),
    .test_color_mask (test_color_mask),
    .stage1_valid    (stage1_valid),
    .stage1_addr     (stage1_addr),
    .stage1_ds       (stage1_ds),
    .blend_valid     (blend_valid),
    .blend_addr      (blend_addr),
    .blend_ds        (blend_ds),
    .blend_ds_be     (blend_ds_be),
    .blend_color     (blend_color),
    .blend_color_be  (blend_color_be),
    .blend_pass      (blend_pass)
  );

  // Report idle only when nothing is held from the chain stage to the last write
  // A beat accepted at this edge counts as held, so the register never shows idle over a beat in flight.
  logic front_end_busy;

  assign front_end_busy = chain_busy | queue_busy | scan_busy | interp_busy | (chain_in_valid & chain_in_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_idle <= 1'b0;
    end else begin
      tile_idle <= ~front_end_busy & backend_idle;
    end
  end

  assign scan_out = 20'd0;

endmodule
