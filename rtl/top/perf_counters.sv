// Performance counters
module perf_counters #(
  parameter int NUM_TILES = 12,
  parameter int NUM_GROUPS = NUM_TILES / 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   input_rst_n,
  input  logic                   perf_clear,
  // events
  input  logic                   triangle_event,
  input  logic                   drop_event,
  input  logic                   stall_event,
  input  logic [NUM_TILES-1:0]   stat_quad,
  input  logic [3*NUM_TILES-1:0] stat_fragments,
  input  logic                   tiles_idle,
  input  logic                   command_running,
  input  logic                   write_beat,
  input  logic                   write_first,
  // counters
  output logic [31:0]            triangles,
  output logic [31:0]            drop_count,
  output logic [31:0]            fragments,
  output logic [31:0]            quads,
  output logic [31:0]            write_span,
  output logic [31:0]            busy_cycles,
  output logic [31:0]            stall_cycles,
  output logic [31:0]            resolve_cycles
);

  localparam int TRANSPORT_STAGES = 4;
  localparam int TOTAL_BITS = $clog2(4 * NUM_TILES + 1);
  localparam int QUAD_BITS = $clog2(NUM_TILES + 1);

  logic                  reset_n;
  logic                  count_reset_n;
  logic                  input_reset_n;
  logic                  clear_seen;
  logic                  clear_prev;
  logic                  clear_now;
  logic [4:0]            group_fragments [NUM_GROUPS];
  logic [2:0]            group_quads [NUM_GROUPS];
  logic [4:0]            moved_fragments [TRANSPORT_STAGES][NUM_GROUPS];
  logic [2:0]            moved_quads [TRANSPORT_STAGES][NUM_GROUPS];
  logic [TOTAL_BITS-1:0] fragment_sum;
  logic [QUAD_BITS-1:0]  quad_sum;
  logic [TOTAL_BITS-1:0] fragment_total;
  logic [QUAD_BITS-1:0]  quad_total;
  logic                  busy_now;
  logic                  span_started;
  logic [31:0]           span_elapsed;
  logic                  resolve_started;
  logic [31:0]           resolve_elapsed;

  // Follow the resets of the event sources
  // The primitive input leaves reset three cycles before the tiles, so its counters take a
  // reset one register behind that input's. The statistics pipeline takes the tiles' own
  // reset, so that no event from before a reset reaches a cleared counter. The tile counters
  // leave reset four cycles after the tiles, because a tile's idle register may still show
  // its reset value in the first cycle and that level takes three registers to get here.
  reset_pipe #(
    .STAGES (1)
  ) u_reset_pipe (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n)
  );

  reset_pipe #(
    .STAGES (5)
  ) u_count_reset_pipe (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (count_reset_n)
  );

  reset_pipe #(
    .STAGES (1)
  ) u_input_reset_pipe (
    .clk       (clk),
    .rst_n_in  (input_rst_n),
    .rst_n_out (input_reset_n)
  );

  // Turn the register clear into one core cycle
  // perf_clear is a register clock level that lasts two core cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_seen <= 1'b0;
      clear_prev <= 1'b0;
    end else begin
      clear_seen <= perf_clear;
      clear_prev <= clear_seen;
    end
  end

  assign clear_now = clear_seen & !clear_prev;

  // Add the tile statistics per group
  // Each group's sum then moves west through the same number of registers, so that the
  // totals keep the cycle of every quad.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_fragments[g] <= 5'd0;
        group_quads[g] <= 3'd0;
        for (int s = 0; s < TRANSPORT_STAGES; s++) begin
          moved_fragments[s][g] <= 5'd0;
          moved_quads[s][g] <= 3'd0;
        end
      end
      fragment_total <= '0;
      quad_total <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_fragments[g] <= 5'(stat_fragments[12*g +: 3]) + 5'(stat_fragments[12*g+3 +: 3])
                            + 5'(stat_fragments[12*g+6 +: 3]) + 5'(stat_fragments[12*g+9 +: 3]);
        group_quads[g] <= 3'(stat_quad[4*g]) + 3'(stat_quad[4*g+1]) + 3'(stat_quad[4*g+2]) + 3'(stat_quad[4*g+3]);
        moved_fragments[0][g] <= group_fragments[g];
        moved_quads[0][g] <= group_quads[g];
        for (int s = 1; s < TRANSPORT_STAGES; s++) begin
          moved_fragments[s][g] <= moved_fragments[s-1][g];
          moved_quads[s][g] <= moved_quads[s-1][g];
        end
      end
      fragment_total <= fragment_sum;
      quad_total <= quad_sum;
    end
  end

  // Add the groups
  always_comb begin
    fragment_sum = '0;
    quad_sum = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      fragment_sum = fragment_sum + TOTAL_BITS'(moved_fragments[TRANSPORT_STAGES-1][g]);
      quad_sum = quad_sum + QUAD_BITS'(moved_quads[TRANSPORT_STAGES-1][g]);
    end
  end

  // Count primitive input events
  always_ff @(posedge clk) begin
    if (!input_reset_n || clear_now) begin
      triangles <= 32'd0;
      drop_count <= 32'd0;
      stall_cycles <= 32'd0;
    end else begin
      triangles <= triangles + 32'(triangle_event);
      drop_count <= drop_count + 32'(drop_event);
      stall_cycles <= stall_cycles + 32'(stall_event);
    end
  end

  // Register the busy level
  // The tile and engine levels come from the middle of the partition.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_now <= 1'b0;
    end else begin
      busy_now <= !tiles_idle | command_running;
    end
  end

  // Count tile and engine events
  always_ff @(posedge clk) begin
    if (!count_reset_n || clear_now) begin
      fragments <= 32'd0;
      quads <= 32'd0;
      busy_cycles <= 32'd0;
    end else begin
      fragments <= fragments + 32'(fragment_total);
      quads <= quads + 32'(quad_total);
      busy_cycles <= busy_cycles + 32'(busy_now);
    end
  end

  // Measure the write span
  // span_elapsed holds the span that a fragment in the current cycle would close, counted
  // from the first fragment cycle inclusive.
  always_ff @(posedge clk) begin
    if (!count_reset_n || clear_now) begin
      span_started <= 1'b0;
      span_elapsed <= 32'd0;
      write_span <= 32'd0;
    end else if (fragment_total != '0 && !span_started) begin
      span_started <= 1'b1;
      span_elapsed <= 32'd2;
      write_span <= 32'd1;
    end else if (span_started) begin
      span_elapsed <= span_elapsed + 32'd1;
      if (fragment_total != '0) begin
        write_span <= span_elapsed;
      end
    end
  end

  // Measure the resolve write beats
  always_ff @(posedge clk) begin
    if (!count_reset_n || clear_now) begin
      resolve_started <= 1'b0;
      resolve_elapsed <= 32'd0;
      resolve_cycles <= 32'd0;
    end else if (write_first) begin
      resolve_started <= 1'b1;
      resolve_elapsed <= 32'd2;
      resolve_cycles <= 32'd1;
    end else if (resolve_started) begin
      resolve_elapsed <= resolve_elapsed + 32'd1;
      if (write_beat) begin
        resolve_cycles <= resolve_elapsed;
      end
    end
  end

endmodule
