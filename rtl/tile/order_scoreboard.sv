// Quad order scoreboard
module order_scoreboard (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // quads from plane_interp
  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [5:0]   quad_addr,
  input  logic [3:0]   quad_mask,
  input  logic [95:0]  quad_depth,
  input  logic [127:0] quad_color,
  input  logic [52:0]  quad_state,
  // quad leaving the order stage
  output logic         issue_valid,
  output logic [5:0]   issue_addr,
  output logic [3:0]   issue_mask,
  output logic [95:0]  issue_depth,
  output logic [127:0] issue_color,
  output logic [52:0]  issue_state,
  // write slot in the write register, with the low four bits of its address
  input  logic         write_valid,
  input  logic [3:0]   write_bucket,
  // status
  output logic         backend_idle
);

  localparam int QuadBits = 6 + 4 + 96 + 128 + 53;

  logic                head_valid;
  logic [QuadBits-1:0] head;
  logic                skid_valid;
  logic [QuadBits-1:0] skid;
  logic                skid_load;
  logic                skid_clk;
  logic [QuadBits-1:0] incoming;

  logic [2:0]  bucket_count [16];
  logic [3:0]  head_bucket;
  logic [2:0]  head_count;
  logic        go;
  logic        head_load;
  logic        accept;
  logic        counts_zero;

  assign incoming = {quad_addr, quad_mask, quad_depth, quad_color, quad_state};
  assign {issue_addr, issue_mask, issue_depth, issue_color, issue_state} = head;
  assign quad_ready = ~skid_valid;
  assign accept = quad_valid & ~skid_valid;

  // Hash quad address
  // The low four bits differ for any 16 consecutive addresses, and at most eight quads are in flight.
  assign head_bucket = issue_addr[3:0];
  assign head_count = bucket_count[head_bucket];

  // Decide issue
  // A blended quad waits until its bucket holds no older quad.
  assign go = head_valid & (~issue_state[40] | head_count == 3'd0);
  assign head_load = ~head_valid | go;

  // Move skid and head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= skid_valid ? skid : incoming;
    end
  end

  // Gate skid register
  // It loads only when the head quad stalls.
  assign skid_load = accept & ~head_load;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  // Count quads in flight
  // A bucket counts its quads from issue to the SRAM's capture of their write slot, enabled bytes or not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 16; b++) begin
        bucket_count[b] <= 3'd0;
      end
    end else begin
      for (int b = 0; b < 16; b++) begin
        bucket_count[b] <= bucket_count[b] + 3'(go && head_bucket == 4'(b)) - 3'(write_valid && write_bucket == 4'(b));
      end
    end
  end

  // Report back end idle
  always_comb begin
    counts_zero = 1'b1;
    for (int b = 0; b < 16; b++) begin
      counts_zero = counts_zero & (bucket_count[b] == 3'd0);
    end
  end

  assign backend_idle = ~head_valid & ~skid_valid & counts_zero;

  assign issue_valid = go;

endmodule
