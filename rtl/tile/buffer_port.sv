// Tile buffer read and write port
module buffer_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // read request from the order stage
  input  logic         issue_valid,
  input  logic [5:0]   issue_addr,
  input  logic         issue_blend,
  // tile buffer read
  output logic         buf_ds_ren,
  output logic         buf_col_ren,
  output logic [5:0]   buf_raddr,
  input  logic [127:0] buf_ds_rdata,
  input  logic [127:0] buf_col_rdata,
  // read data input registers
  output logic [127:0] read_ds,
  output logic [127:0] read_color,
  // blend stage 2 register B2
  input  logic         blend_valid,
  input  logic [5:0]   blend_addr,
  input  logic [127:0] blend_ds,
  input  logic [15:0]  blend_ds_be,
  input  logic [127:0] blend_color,
  input  logic [15:0]  blend_color_be,
  input  logic [3:0]   blend_pass,
  // tile buffer write register W
  output logic         buf_ds_wen,
  output logic         buf_col_wen,
  output logic [5:0]   buf_waddr,
  output logic [127:0] buf_ds_wdata,
  output logic [127:0] buf_col_wdata,
  output logic [15:0]  buf_ds_wbe,
  output logic [15:0]  buf_col_wbe,
  output logic         write_valid,
  // write history H1
  output logic         history_valid,
  output logic [5:0]   history_addr,
  output logic [127:0] history_ds,
  // status
  output logic         stat_quad,
  output logic [2:0]   stat_fragments
);

  logic ds_read_pending;
  logic col_read_pending;
  logic ds_data_clk;
  logic col_data_clk;

  // Load read address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_ds_ren <= 1'b0;
      buf_col_ren <= 1'b0;
    end else begin
      buf_ds_ren <= issue_valid;
      buf_col_ren <= issue_valid & issue_blend;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      buf_raddr <= issue_addr;
    end
  end

  // Track captured reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ds_read_pending <= 1'b0;
      col_read_pending <= 1'b0;
    end else begin
      ds_read_pending <= buf_ds_ren;
      col_read_pending <= buf_col_ren;
    end
  end

  // Gate read data registers
  // They load only in cycles that return a tile read. The read data buses also carry the bin engine's reads,
  // which would otherwise toggle the test and blend stages, and colour is read only for blended quads.
  clock_gate u_ds_data_gate (
    .clk         (clk),
    .enable      (ds_read_pending),
    .test_enable (scan_en),
    .gated_clk   (ds_data_clk)
  );

  clock_gate u_col_data_gate (
    .clk         (clk),
    .enable      (col_read_pending),
    .test_enable (scan_en),
    .gated_clk   (col_data_clk)
  );

  always_ff @(posedge ds_data_clk) begin
    read_ds <= buf_ds_rdata;
  end

  always_ff @(posedge col_data_clk) begin
    read_color <= buf_col_rdata;
  end

  // Load write register
  // An SRAM is enabled only when one of its bytes is. The write slot itself counts for ordering.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      buf_ds_wen <= 1'b0;
      buf_col_wen <= 1'b0;
    end else begin
      write_valid <= blend_valid;
      buf_ds_wen <= blend_valid & (|blend_ds_be);
      buf_col_wen <= blend_valid & (|blend_color_be);
    end
  end

  always_ff @(posedge clk) begin
    buf_waddr <= blend_addr;
    buf_ds_wdata <= blend_ds;
    buf_col_wdata <= blend_color;
    buf_ds_wbe <= blend_ds_be;
    buf_col_wbe <= blend_color_be;
  end

  // Keep write history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    history_addr <= buf_waddr;
    history_ds <= buf_ds_wdata;
  end

  // Count quad and passing pixels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_quad <= 1'b0;
      stat_fragments <= 3'd0;
    end else begin
      stat_quad <= blend_valid;
      stat_fragments <= blend_valid ? 3'(blend_pass[0]) + 3'(blend_pass[1]) + 3'(blend_pass[2]) + 3'(blend_pass[3]) : 3'd0;
    end
  end

endmodule
