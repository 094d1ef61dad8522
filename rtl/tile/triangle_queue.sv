// Triangle queue
module triangle_queue (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // beats from the chain stage
  input  logic               beat_valid,
  output logic               beat_ready,
  input  logic [255:0]       beat_data,
  input  logic               beat_last,
  input  logic               beat_abort,
  // stored triangles, T[748:0] of each slot (T[767:749] is reserved and not kept)
  output logic [1:0][748:0]  slot_data,
  // triangle completed at this edge
  output logic               fill_valid,
  output logic               fill_slot,
  // oldest triangle not yet taken by the scan; a skipped one is taken and freed at once
  output logic               head_valid,
  output logic               head_slot,
  input  logic               head_take,
  input  logic               head_skip,
  // slot freed once its last quad has read it
  input  logic               release_valid,
  input  logic               release_slot,
  // status
  output logic               busy
);

  logic [1:0] beat_count;
  logic [1:0] beat_count_next;
  logic       write_slot;
  logic       read_slot;
  logic [1:0] slot_full;
  logic [1:0] slot_full_next;
  logic [1:0] slot_taken;
  logic [1:0] slot_taken_next;
  logic [1:0] pending_next;

  logic       beat_fire;
  logic       complete;

  assign beat_ready = ~slot_full[write_slot];
  assign beat_fire  = beat_valid & beat_ready;
  assign complete   = beat_fire & ~beat_abort & beat_last & (beat_count == 2'd2);

  // Frame beats by last and abort
  // The count saturates at 3, so a triangle with more than three beats is dropped at its last beat.
  always_comb begin
    beat_count_next = beat_count;
    if (beat_fire) begin
      if (beat_abort | beat_last) begin
        beat_count_next = 2'd0;
      end else if (beat_count != 2'd3) begin
        beat_count_next = beat_count + 2'd1;
      end
    end
  end

  // Track each slot from assembly through scan to release
  always_comb begin
    slot_full_next  = slot_full;
    slot_taken_next = slot_taken;
    for (int s = 0; s < 2; s++) begin
      if (complete & (write_slot == s[0])) begin
        slot_full_next[s] = 1'b1;
      end
      if (head_take & (read_slot == s[0])) begin
        slot_taken_next[s] = ~head_skip;
        slot_full_next[s]  = ~head_skip;
      end
      if (release_valid & (release_slot == s[0])) begin
        slot_taken_next[s] = 1'b0;
        slot_full_next[s]  = 1'b0;
      end
    end
  end

  assign pending_next = slot_full_next & ~slot_taken_next;

  // Assemble into a free slot, and keep the older of two waiting triangles at the head
  // Slots free in any order, since a triangle that misses the tile is freed as soon as the scan looks at it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      slot_full  <= 2'b00;
      slot_taken <= 2'b00;
    end else begin
      beat_count <= beat_count_next;
      slot_full  <= slot_full_next;
      slot_taken <= slot_taken_next;
      if (beat_count_next == 2'd0) begin
        write_slot <= slot_full_next[0];
      end
      if (!pending_next[read_slot]) begin
        read_slot <= ~read_slot;
      end
    end
  end

  assign fill_valid = complete;
  assign fill_slot  = write_slot;
  assign head_valid = slot_full[read_slot] & ~slot_taken[read_slot];
  assign head_slot  = read_slot;
  assign busy       = (beat_count != 2'd0) | (|slot_full);

  // Store each beat into its third of the slot
  // The slot registers load only when a beat lands in them, so each third has its own clock gate.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar b = 0; b < 3; b++) begin : g_third
      localparam int Low   = 256 * b;
      localparam int Width = (b == 2) ? 237 : 256;

      logic             third_load;
      logic             third_clk;
      logic [Width-1:0] third_data;

      assign third_load = beat_fire & ~beat_abort & (write_slot == s[0]) & (beat_count == b[1:0]);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (third_load),
        .test_enable (scan_en),
        .gated_clk   (third_clk)
      );

      always_ff @(posedge third_clk) begin
        third_data <= beat_data[Width-1:0];
      end

      assign slot_data[s][Low +: Width] = third_data;
    end
  end

endmodule
