// Quad count reset miter
module quad_count_reset_miter #(
  parameter int MIN_PULSE = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        input_rst_n,
  input  logic        perf_clear,
  input  logic        triangle_event,
  input  logic        drop_event,
  input  logic        stall_event,
  input  logic [11:0] stat_quad,
  input  logic [35:0] stat_fragments,
  input  logic        tiles_idle,
  input  logic        command_running,
  input  logic        write_beat,
  input  logic        write_first
);

  logic [7:0][31:0] golden;
  logic [7:0][31:0] mutant;

  perf_counters u_golden (
    .clk, .rst_n, .input_rst_n, .perf_clear, .triangle_event, .drop_event, .stall_event, .stat_quad,
    .stat_fragments, .tiles_idle, .command_running, .write_beat, .write_first,
    .triangles (golden[0]), .drop_count (golden[1]), .fragments (golden[2]), .quads (golden[3]),
    .write_span (golden[4]), .busy_cycles (golden[5]), .stall_cycles (golden[6]), .resolve_cycles (golden[7]));

  perf_counters_mutant u_mutant (
    .clk, .rst_n, .input_rst_n, .perf_clear, .triangle_event, .drop_event, .stall_event, .stat_quad,
    .stat_fragments, .tiles_idle, .command_running, .write_beat, .write_first,
    .triangles (mutant[0]), .drop_count (mutant[1]), .fragments (mutant[2]), .quads (mutant[3]),
    .write_span (mutant[4]), .busy_cycles (mutant[5]), .stall_cycles (mutant[6]), .resolve_cycles (mutant[7]));

  // Count cycles and the length of each reset
  logic [4:0] cycle = 5'd0;
  logic [4:0] core_low = 5'd8;
  logic [4:0] input_low = 5'd8;

  always_ff @(posedge clk) begin
    if (cycle != 5'd31)
      cycle <= cycle + 5'd1;
    core_low <= rst_n ? 5'd0 : (core_low == 5'd31 ? core_low : core_low + 5'd1);
    input_low <= input_rst_n ? 5'd0 : (input_low == 5'd31 ? input_low : input_low + 5'd1);
  end

  // Hold both resets for the first eight cycles, then each for at least MIN_PULSE cycles
  // The specification's rule is eight; MIN_PULSE = 1 lets any pulse through and must fail.
  always_comb begin
    if (cycle < 5'd8 || (core_low != 5'd0 && core_low < 5'(MIN_PULSE)))
      assume (!rst_n);
    if (cycle < 5'd8 || (input_low != 5'd0 && input_low < 5'(MIN_PULSE)))
      assume (!input_rst_n);
  end

  // Compare the counters from the end of the first reset
  always_comb begin
    if (cycle >= 5'd8)
      assert (golden == mutant);
  end

endmodule
