// Command guard miter
module command_guard_miter #(
  parameter int MIN_PULSE = 8
) (
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        cfg_awvalid,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_bready,
  input  logic        cfg_arvalid,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_rready,
  input  logic        engine_active,
  input  logic        engine_error,
  input  logic        drop_event,
  input  logic [7:0][31:0] counters
);
  localparam int OUT_BITS = 1 + 1 + 1 + 2 + 1 + 1 + 32 + 2 + 1 + 1 + 4 + 32 + 32 + 16 + 16 + 32 + 32 + 1 + 1;

  // Raise reg_clk with every second rising edge of clk
  (* gclk *) logic formal_clock;
  logic [1:0] phase = 2'd0;
  logic       clk;
  logic       reg_clk;

  always @(posedge formal_clock)
    phase <= phase + 2'd1;

  assign clk = phase[0];
  assign reg_clk = (phase == 2'd1) || (phase == 2'd2);

  // Register the resets as the partition does
  logic core_rst_n_port;
  logic reg_rst_n_port;
  logic engine_rst_n;

  reset_pipe #(.STAGES (1)) u_core_reset_port (.clk (clk), .rst_n_in (rst_n), .rst_n_out (core_rst_n_port));
  reset_pipe #(.STAGES (1)) u_reg_reset_port (.clk (reg_clk), .rst_n_in (reg_rst_n), .rst_n_out (reg_rst_n_port));
  reset_pipe #(.STAGES (2)) u_core_reset_tree (.clk (clk), .rst_n_in (core_rst_n_port), .rst_n_out (engine_rst_n));

  logic [OUT_BITS-1:0] out_golden;
  logic [OUT_BITS-1:0] out_mutant;

  // Give each register block a bin engine of its own for the core reset marker
  // The engine's other outputs and the counters reach both copies as shared inputs, which covers
  // whatever the rest of the partition drives there.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq;
    logic [1:0]  cfg_bresp, cfg_rresp;
    logic [31:0] cfg_rdata;
    logic        command_request, perf_clear, mark_ack, engine_mark;
    logic [3:0]  command_value;
    logic [31:0] color_base, depth_base, clear_color, clear_depth;
    logic [15:0] color_pitch, depth_pitch;
    logic [OUT_BITS-1:0] out;

    if (copy == 0) begin : g_golden
      reg_block u_reg_block (
        .clk (clk), .reg_clk (reg_clk), .rst_n (reg_rst_n_port), .rst_n_port (reg_rst_n),
        .core_rst_n_port (rst_n), .scan_en,
        .cfg_awvalid, .cfg_awready, .cfg_awaddr, .cfg_wvalid, .cfg_wready, .cfg_wdata, .cfg_bvalid, .cfg_bready,
        .cfg_bresp, .cfg_arvalid, .cfg_arready, .cfg_araddr, .cfg_rvalid, .cfg_rready, .cfg_rdata, .cfg_rresp,
        .cfg_irq, .command_request, .command_value, .color_base, .depth_base, .color_pitch, .depth_pitch,
        .clear_color, .clear_depth, .perf_clear, .mark_ack, .engine_active, .engine_error, .engine_mark, .drop_event,
        .triangles (counters[0]), .drop_count (counters[1]), .fragments (counters[2]), .quads (counters[3]),
        .write_span (counters[4]), .busy_cycles (counters[5]), .stall_cycles (counters[6]),
        .resolve_cycles (counters[7]));
    end else begin : g_mutant
      reg_block_mutant u_reg_block (
        .clk (clk), .reg_clk (reg_clk), .rst_n (reg_rst_n_port), .rst_n_port (reg_rst_n),
        .core_rst_n_port (rst_n), .scan_en,
        .cfg_awvalid, .cfg_awready, .cfg_awaddr, .cfg_wvalid, .cfg_wready, .cfg_wdata, .cfg_bvalid, .cfg_bready,
        .cfg_bresp, .cfg_arvalid, .cfg_arready, .cfg_araddr, .cfg_rvalid, .cfg_rready, .cfg_rdata, .cfg_rresp,
        .cfg_irq, .command_request, .command_value, .color_base, .depth_base, .color_pitch, .depth_pitch,
        .clear_color, .clear_depth, .perf_clear, .mark_ack, .engine_active, .engine_error, .engine_mark, .drop_event,
        .triangles (counters[0]), .drop_count (counters[1]), .fragments (counters[2]), .quads (counters[3]),
        .write_span (counters[4]), .busy_cycles (counters[5]), .stall_cycles (counters[6]),
        .resolve_cycles (counters[7]));
    end

    // Tie the engine's data inputs, since only its marker is used
    bin_engine u_bin_engine (
      .clk (clk), .rst_n (engine_rst_n), .rst_n_port (rst_n), .scan_en,
      .command_request, .command_value, .color_base, .depth_base, .color_pitch, .depth_pitch,
      .clear_color, .clear_depth, .mark_ack,
      .engine_active (), .engine_error (), .engine_mark,
      .hold_request (), .input_held (1'b0), .input_empty (1'b0), .tile_idle ('0), .tiles_idle (),
      .bus_owner (), .bus_group (), .bus_wen (), .bus_ren (), .bus_clear (), .bus_addr (), .bus_data (),
      .return_valid ('0), .return_data ('0),
      .l2_awvalid (), .l2_awready (1'b0), .l2_awaddr (), .l2_awlen (), .l2_wvalid (), .l2_wready (1'b0),
      .l2_wdata (), .l2_wlast (), .l2_bvalid (1'b0), .l2_bready (), .l2_bresp (2'b00), .l2_arvalid (),
      .l2_arready (1'b0), .l2_araddr (), .l2_arlen (), .l2_rvalid (1'b0), .l2_rready (), .l2_rdata ('0),
      .l2_rresp (2'b00), .write_beat (), .write_first ());

    assign out = {cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp, cfg_arready, cfg_rvalid, cfg_rdata, cfg_rresp,
                  cfg_irq, command_request, command_value, color_base, depth_base, color_pitch, depth_pitch,
                  clear_color, clear_depth, perf_clear, mark_ack};
  end

  assign out_golden = g_copy[0].out;
  assign out_mutant = g_copy[1].out;

  // Count the edges of each clock and the length of each reset
  logic [3:0] core_edges = 4'd0;
  logic [3:0] reg_edges = 4'd0;
  logic [3:0] core_low = 4'd8;
  logic [3:0] reg_low = 4'd8;

  always @(posedge clk) begin
    if (core_edges != 4'd15)
      core_edges <= core_edges + 4'd1;
    core_low <= rst_n ? 4'd0 : (core_low == 4'd15 ? core_low : core_low + 4'd1);
  end

  always @(posedge reg_clk) begin
    if (reg_edges != 4'd15)
      reg_edges <= reg_edges + 4'd1;
    reg_low <= reg_rst_n ? 4'd0 : (reg_low == 4'd15 ? reg_low : reg_low + 4'd1);
  end

  // Hold scan_en at 0, and each reset for its clock's first eight cycles, then for at least MIN_PULSE
  // The specification's rule is eight; MIN_PULSE = 1 lets any pulse through and must fail.
  always_comb begin
    assume (!scan_en);
    if (core_edges < 4'd8 || (core_low != 4'd0 && core_low < 4'(MIN_PULSE)))
      assume (!rst_n);
    if (reg_edges < 4'd8 || (reg_low != 4'd0 && reg_low < 4'(MIN_PULSE)))
      assume (!reg_rst_n);
  end

  // Compare every output of the register block from the tenth register edge
  always_comb begin
    if (reg_edges >= 4'd10)
      assert (out_golden == out_mutant);
  end
endmodule
