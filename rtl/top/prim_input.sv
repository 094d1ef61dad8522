// Primitive input
module prim_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_port,
  input  logic         chain_rst_n,
  input  logic         scan_en,
  // primitive port
  input  logic         prim_valid,
  output logic         prim_ready,
  input  logic [255:0] prim_data,
  input  logic         prim_last,
  input  logic         prim_abort,
  // tile 0
  output logic         chain_valid,
  input  logic         chain_ready,
  output logic [255:0] chain_data,
  output logic         chain_last,
  output logic         chain_abort,
  // bin command hold
  input  logic         hold_request,
  output logic         input_held,
  output logic         input_empty,
  // events
  output logic         triangle_event,
  output logic         drop_event,
  output logic         stall_event
);

  logic         chain_live;
  logic         hold_seen;
  logic         held;
  logic         held_next;
  logic         head_valid;
  logic         head_valid_next;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [1:0]   beat_count;
  logic [1:0]   beat_count_next;
  logic         accept;
  logic         consume;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         head_clk;
  logic         skid_clk;
  logic [257:0] port_beat;
  logic [257:0] head_beat;
  logic [257:0] skid_beat;

  // Follow the tile row reset
  // The register matches the one inside tile 0, so that no beat is handed to tile 0 before
  // tile 0 has taken the same reset; this logic leaves reset earlier to meet the port.
  always_ff @(posedge clk) begin
    chain_live <= chain_rst_n;
  end

  assign accept = prim_valid & prim_ready;
  assign consume = head_valid & chain_ready & chain_live;
  assign head_free = !head_valid | consume;
  assign port_beat = {prim_abort, prim_last, prim_data};

  // Count beats since the last framing transfer
  always_comb begin
    beat_count_next = beat_count;
    if (accept && (prim_abort || prim_last)) begin
      beat_count_next = 2'd0;
    end else if (accept && beat_count != 2'd3) begin
      beat_count_next = beat_count + 2'd1;
    end
    if (!rst_n) begin
      beat_count_next = 2'd0;
    end
  end

  // Compute the beat registers and the hold
  // prim_ready guarantees an empty skid register, so an accepted beat never meets a full one.
  always_comb begin
    if (head_free) begin
      head_valid_next = skid_valid | accept;
      skid_valid_next = 1'b0;
    end else begin
      head_valid_next = 1'b1;
      skid_valid_next = skid_valid | accept;
    end
    held_next = hold_seen & (held | (beat_count_next == 2'd0));
    if (!rst_n) begin
      head_valid_next = 1'b0;
      skid_valid_next = 1'b0;
      held_next = 1'b0;
    end
  end

  // Update control state
  // prim_ready takes the reset pin itself, so that it is low in every cycle after an edge
  // with rst_n low and high in the first cycle after rst_n rises.
  always_ff @(posedge clk) begin
    prim_ready <= rst_n_port & !skid_valid_next & !held_next;
    head_valid <= head_valid_next;
    skid_valid <= skid_valid_next;
    held <= held_next;
    beat_count <= beat_count_next;
    if (!rst_n) begin
      hold_seen <= 1'b0;
      input_held <= 1'b0;
      input_empty <= 1'b0;
      triangle_event <= 1'b0;
      drop_event <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      hold_seen <= hold_request;
      input_held <= held;
      input_empty <= !head_valid & !skid_valid;
      triangle_event <= accept & !prim_abort & prim_last & (beat_count == 2'd2);
      drop_event <= accept & (prim_abort ? (beat_count != 2'd0) : (prim_last & (beat_count != 2'd2)));
      stall_event <= prim_valid & !prim_ready;
    end
  end

  // Gate the beat registers
  assign head_load = head_free & (skid_valid | prim_ready);
  assign skid_load = !head_free & prim_ready;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // Load the beat registers
  always_ff @(posedge head_clk) begin
    head_beat <= skid_valid ? skid_beat : port_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= port_beat;
  end

  // Drive tile 0
  assign chain_valid = head_valid & chain_live;
  assign chain_data = head_beat[255:0];
  assign chain_last = head_beat[256];
  assign chain_abort = head_beat[257];

endmodule
