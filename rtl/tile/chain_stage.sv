// Primitive chain stage
module chain_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // beat from the west neighbour
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic         in_abort,
  // beat to the east neighbour
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic         out_abort,
  // same beat to the tile's triangle queue
  output logic         queue_valid,
  input  logic         queue_ready,
  // status
  output logic         busy
);

  logic         ready_q;
  logic         east_pending;
  logic         queue_pending;
  logic [257:0] main_beat;
  logic         skid_valid;
  logic [257:0] skid_beat;

  logic         in_fire;
  logic         main_hold;
  logic         main_load;
  logic         skid_valid_next;
  logic         skid_load;
  logic         main_clk;
  logic         skid_clk;

  assign in_fire = in_valid & ready_q;

  // Hold the main beat until both takers have it
  assign main_hold = (east_pending & ~out_ready) | (queue_pending & ~queue_ready);
  assign main_load = ~main_hold & (skid_valid | in_fire);

  // Park an incoming beat while the main register holds
  // The ready is registered, so a beat sent in the cycle in which it falls still arrives and waits here.
  assign skid_valid_next = skid_valid ? main_hold : (in_fire & main_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      east_pending  <= 1'b0;
      queue_pending <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      ready_q       <= ~skid_valid_next;
      east_pending  <= main_load | (east_pending & ~out_ready);
      queue_pending <= main_load | (queue_pending & ~queue_ready);
      skid_valid    <= skid_valid_next;
    end
  end

  // Load the main beat from the skid register first
  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_beat <= skid_beat;
    end else begin
      main_beat <= {in_abort, in_last, in_data};
    end
  end

  assign skid_load = in_fire & main_hold;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= {in_abort, in_last, in_data};
  end

  assign in_ready    = ready_q;
  assign out_valid   = east_pending;
  assign out_data    = main_beat[255:0];
  assign out_last    = main_beat[256];
  assign out_abort   = main_beat[257];
  assign queue_valid = queue_pending;
  assign busy        = east_pending | queue_pending | skid_valid;

endmodule
