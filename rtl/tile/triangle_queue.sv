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
  output logic [2:0][748:0]  slot_data,
  // triangle completed at this edge, kept only if it reaches the tile's lattice; slots are one-hot
  output logic               fill_valid,
  output logic [2:0]         fill_slot,
  input  logic               fill_keep,
  // oldest kept triangle not yet taken; the scan takes it, or else one kept as it completes, while open
  output logic               head_valid,
  output logic [2:0]         head_slot,
  input  logic               head_open,
  // thirds of a slot freed after their last read: beat 0, then beats 1 and 2
  input  logic               release_first_valid,
  input  logic [2:0]         release_first_slot,
  input  logic               release_rest_valid,
  input  logic [2:0]         release_rest_slot,
  // status
  output logic               busy
);

  logic [1:0]      beat_count;
  logic [1:0]      beat_count_next;
  logic [2:0]      write_slot;
  logic [2:0]      read_slot;
  logic [1:0]      pending;
  logic [2:0][2:0] held;
  logic [2:0][2:0] held_next;

  logic            beat_fire;
  logic            complete;
  logic            keep;
  logic            take;

  // Advance a one-hot slot round the three slots
  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return {slot[1:0], slot[2]};
  endfunction

  // Accept a beat once its third of the slot is free
  // Beats past the third of an overlong triangle store nothing, so they never wait.
  always_comb begin
    beat_ready = 1'b1;
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < 3; b++) begin
        if (write_slot[s] & (beat_count == 2'(b)) & held[s][b]) begin
          beat_ready = 1'b0;
        end
      end
    end
  end

  assign beat_fire = beat_valid & beat_ready;
  assign complete  = beat_fire & ~beat_abort & beat_last & (beat_count == 2'd2);
  assign keep      = complete & fill_keep;
  assign take      = head_open & (head_valid | keep);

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

  // Hold each third of a kept triangle until the scan releases it
  // Beat 0 holds the edges, whose last reader is the pixel test, so the next triangle may start filling the slot
  // while the interpolation still reads beats 1 and 2. A slot completes again only after both releases of its
  // previous triangle, so a release never meets the same slot's completion.
  always_comb begin
    held_next = held;
    for (int s = 0; s < 3; s++) begin
      if (release_first_valid & release_first_slot[s]) begin
        held_next[s][0] = 1'b0;
      end
      if (release_rest_valid & release_rest_slot[s]) begin
        held_next[s][2:1] = 2'b00;
      end
      if (keep & write_slot[s]) begin
        held_next[s] = 3'b111;
      end
    end
  end

  // Fill and read the slots in turn
  // A triangle that misses the tile is not kept, and the next one is assembled over it in the same slot.
  // The scan may take a triangle in the cycle it completes; no older one waits then, so the read slot is
  // the write slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      write_slot <= 3'b001;
      read_slot  <= 3'b001;
      pending    <= 2'd0;
      held       <= '0;
    end else begin
      beat_count <= beat_count_next;
      held       <= held_next;
      if (keep) begin
        write_slot <= next_slot(write_slot);
      end
      if (take) begin
        read_slot <= next_slot(read_slot);
      end

      // Count the kept triangles that wait for the scan
      // The keep decision settles late in the cycle, so it selects between two counts made without it.
      if (keep) begin
        pending <= pending + 2'd1 - 2'(head_open);
      end else begin
        pending <= pending - 2'(head_open & head_valid);
      end
    end
  end

  assign fill_valid = complete;
  assign fill_slot  = write_slot;
  assign head_valid = pending != 2'd0;
  assign head_slot  = read_slot;
  assign busy       = (beat_count != 2'd0) | (|held);

  // Store each beat into its third of the slot
  // The slot registers load only when a beat lands in them, so each third has its own clock gate.
  for (genvar s = 0; s < 3; s++) begin : g_slot
    for (genvar b = 0; b < 3; b++) begin : g_third
      localparam int Low   = 256 * b;
      localparam int Width = (b == 2) ? 237 : 256;

      logic             third_load;
      logic             third_clk;
      logic [Width-1:0] third_data;

      assign third_load = beat_fire & ~beat_abort & write_slot[s] & (beat_count == 2'(b));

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
