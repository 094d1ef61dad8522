// Depth and stencil test with forwarding
module depth_stencil_test (
  input  logic         clk,
  input  logic         rst_n,
  // quad leaving the order stage
  input  logic         issue_valid,
  input  logic [5:0]   issue_addr,
  input  logic [3:0]   issue_mask,
  input  logic [95:0]  issue_depth,
  input  logic [127:0] issue_color,
  input  logic [52:0]  issue_state,
  // read data input registers
  input  logic [127:0] read_ds,
  input  logic [127:0] read_color,
  // forwarding sources
  input  logic         stage1_valid,
  input  logic [5:0]   stage1_addr,
  input  logic [127:0] stage1_ds,
  input  logic         blend_valid,
  input  logic [5:0]   blend_addr,
  input  logic [127:0] blend_ds,
  input  logic         write_valid,
  input  logic [5:0]   write_addr,
  input  logic [127:0] write_ds,
  input  logic         history_valid,
  input  logic [5:0]   history_addr,
  input  logic [127:0] history_ds,
  // test result register T
  output logic         test_valid,
  output logic [5:0]   test_addr,
  output logic [127:0] test_ds,
  output logic [15:0]  test_ds_be,
  output logic [3:0]   test_pass,
  output logic [127:0] test_src_color,
  output logic [127:0] test_dst_color,
  output logic [9:0]   test_src_select,
  output logic [9:0]   test_dst_select,
  output logic [31:0]  test_saturate,
  output logic [3:0]   test_color_mask
);

  logic         read_valid;
  logic [5:0]   read_addr;
  logic [3:0]   read_mask;
  logic [95:0]  read_depth;
  logic [127:0] read_src_color;
  logic [52:0]  read_state;

  logic         sram_valid;
  logic [5:0]   sram_addr;
  logic [3:0]   sram_mask;
  logic [95:0]  sram_depth;
  logic [127:0] sram_src_color;
  logic [52:0]  sram_state;

  logic         data_valid;
  logic [5:0]   data_addr;
  logic [3:0]   data_mask;
  logic [95:0]  data_depth;
  logic [127:0] data_src_color;
  logic [52:0]  data_state;

  logic         near_hit;
  logic         far_hit;
  logic [127:0] far_ds;
  logic         far_hit_next;
  logic [127:0] far_ds_next;

  logic [127:0] base_ds;
  logic [127:0] old_ds;
  logic [127:0] result_ds;
  logic [15:0]  result_be;
  logic [3:0]   result_pass;
  logic [9:0]   src_select;
  logic [9:0]   dst_select;
  logic [31:0]  saturate;
  logic [127:0] dst_color;

  // Carry quad through read cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      sram_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      sram_valid <= read_valid;
      data_valid <= sram_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= issue_addr;
    read_mask <= issue_mask;
    read_depth <= issue_depth;
    read_src_color <= issue_color;
    read_state <= issue_state;
    sram_addr <= read_addr;
    sram_mask <= read_mask;
    sram_depth <= read_depth;
    sram_src_color <= read_src_color;
    sram_state <= read_state;
    data_addr <= sram_addr;
    data_mask <= sram_mask;
    data_depth <= sram_depth;
    data_src_color <= sram_src_color;
    data_state <= sram_state;
  end

  // Preselect deeper sources, newest first
  // One cycle before the test, T, B1, B2, W and H1 hold the quads two to six positions ahead. The quad seven
  // ahead is written before this quad's read edge, so no older history is needed.
  always_comb begin
    far_hit_next = 1'b1;
    if (test_valid && test_addr == sram_addr) begin
      far_ds_next = test_ds;
    end else if (stage1_valid && stage1_addr == sram_addr) begin
      far_ds_next = stage1_ds;
    end else if (blend_valid && blend_addr == sram_addr) begin
      far_ds_next = blend_ds;
    end else if (write_valid && write_addr == sram_addr) begin
      far_ds_next = write_ds;
    end else if (history_valid && history_addr == sram_addr) begin
      far_ds_next = history_ds;
    end else begin
      far_hit_next = 1'b0;
      far_ds_next = history_ds;
    end
  end

  // Register forward selects
  always_ff @(posedge clk) begin
    near_hit <= data_valid && data_addr == sram_addr;
    far_hit <= far_hit_next;
    far_ds <= far_ds_next;
  end

  // Select old depth and stencil
  // Only the quad just ahead, in T, is on the one-cycle loop; the rest comes from registers.
  assign base_ds = far_hit ? far_ds : read_ds;
  assign old_ds = near_hit ? test_ds : base_ds;

  // Test each pixel
  for (genvar p = 0; p < 4; p++) begin : g_pixel
    pixel_test u_pixel_test (
      .covered            (data_mask[p]),
      .depth_new          (data_depth[24*p +: 24]),
      .old_ds             (old_ds[32*p +: 32]),
      .depth_func         (data_state[2:0]),
      .depth_write        (data_state[3]),
      .stencil_func       (data_state[6:4]),
      .stencil_ref        (data_state[14:7]),
      .stencil_read_mask  (data_state[22:15]),
      .stencil_write_mask (data_state[30:23]),
      .sfail_op           (data_state[33:31]),
      .zfail_op           (data_state[36:34]),
      .zpass_op           (data_state[39:37]),
      .new_ds             (result_ds[32*p +: 32]),
      .byte_enable        (result_be[4*p +: 4]),
      .pass               (result_pass[p])
    );
  end

  // Load test result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= data_valid;
    end
  end

  // Decode blend factors
  // Codes 1 to 10 become one-hot selects, so blend stage 1 starts from registers. Blending off selects
  // factors one and zero, which pass the source colour through.
  always_comb begin
    for (int k = 1; k <= 10; k++) begin
      src_select[k-1] = data_state[40] ? data_state[44:41] == 4'(k) : k == 1;
      dst_select[k-1] = data_state[40] & (data_state[48:45] == 4'(k));
    end
  end

  // Clear destination colour without blending
  // The destination multipliers then stay still during opaque drawing, and the colour read register,
  // which loads only for blended quads, never reaches an opaque quad's result.
  assign dst_color = data_state[40] ? read_color : 128'd0;

  // Form alpha saturate factors
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [7:0] src_alpha;
      logic [7:0] dst_alpha_inverse;
      src_alpha = data_src_color[32*p+24 +: 8];
      dst_alpha_inverse = ~dst_color[32*p+24 +: 8];
      saturate[8*p +: 8] = (src_alpha < dst_alpha_inverse) ? src_alpha : dst_alpha_inverse;
    end
  end

  always_ff @(posedge clk) begin
    test_addr <= data_addr;
    test_ds <= result_ds;
    test_ds_be <= result_be;
    test_pass <= result_pass;
    test_src_color <= data_src_color;
    test_dst_color <= dst_color;
    test_src_select <= src_select;
    test_dst_select <= dst_select;
    test_saturate <= saturate;
    test_color_mask <= data_state[52:49];
  end

endmodule
