// Depth and colour plane interpolation
module plane_interp (
  input  logic               clk,
  input  logic               rst_n,
  // issued quad, two advances ahead of its coverage
  input  logic               place_valid,
  input  logic [2:0]         place_slot,
  input  logic [4:0]         place_x,
  input  logic [4:0]         place_y,
  // coverage of the same quad
  input  logic               scan_valid,
  input  logic               scan_end,
  output logic               scan_ready,
  input  logic [2:0]         scan_slot,
  input  logic [5:0]         scan_addr,
  input  logic [3:0]         scan_mask,
  // planes T[671:288] and draw state S[76:24] of each queue slot, selected by one-hot tags
  input  logic [2:0][383:0]  slot_planes,
  input  logic [2:0][52:0]   slot_state,
  // quads to the order stage
  output logic               quad_valid,
  input  logic               quad_ready,
  output logic [5:0]         quad_addr,
  output logic [3:0]         quad_mask,
  output logic [95:0]        quad_depth,
  output logic [127:0]       quad_color,
  output logic [52:0]        quad_state,
  // beats 1 and 2 of the slot read for the last time at this edge
  output logic               release_rest_valid,
  output logic [2:0]         release_rest_slot,
  // status
  output logic               busy
);

  logic         advance;
  logic         out_valid;
  logic [383:0] place_planes;
  logic [383:0] scan_planes;
  logic [52:0]  scan_state;

  // Read the planes and draw state from each stage's slot
  always_comb begin
    place_planes = '0;
    scan_planes  = '0;
    scan_state   = '0;
    for (int s = 0; s < 3; s++) begin
      place_planes |= slot_planes[s] & {384{place_slot[s]}};
      scan_planes  |= slot_planes[s] & {384{scan_slot[s]}};
      scan_state   |= slot_state[s] & {53{scan_slot[s]}};
    end
  end

  // Hold everything while the order stage refuses a quad
  // The scan moves on the same enable, so the coverage of a quad meets its plane values at the output register.
  assign advance = ~(out_valid & ~quad_ready);

  // Plane 0 is depth (32-bit coefficients, 39-bit sums), planes 1 to 4 are red, green, blue and alpha
  // (24-bit coefficients, 31-bit sums). No sum over the bin exceeds 113 coefficient steps in magnitude.
  for (genvar plane = 0; plane < 5; plane++) begin : g_plane
    localparam int Width = (plane == 0) ? 39 : 31;
    localparam int Coefficient = (plane == 0) ? 32 : 24;
    localparam int Low = (plane == 0) ? 0 : 96 + 72 * (plane - 1);

    // Add three terms into a sum and a carry word
    function automatic logic [2*Width-1:0] compress(input logic [Width-1:0] x,
                                                    input logic [Width-1:0] y,
                                                    input logic [Width-1:0] z);
      logic [Width-1:0] carry;
      carry = ((x & y) | (x & z) | (y & z)) << 1;
      return {carry, x ^ y ^ z};
    endfunction

    logic [Width-1:0]   a;
    logic [Width-1:0]   b;
    logic [Width-1:0]   c;
    logic [Width-1:0]   term [11];
    logic [2*Width-1:0] level1 [3];
    logic [2*Width-1:0] level2 [2];
    logic [2*Width-1:0] level3 [2];
    logic [2*Width-1:0] level4;
    logic [Width-1:0]   last_x;
    logic [Width-1:0]   last_y;
    logic [Width-1:0]   last_z;
    logic [Width-2:3]   majority;
    logic [Width-1:0]   sum_q;
    logic [Width-1:4]   carry_q;
    logic [Width-1:0]   origin_q;

    // Select the shifted coefficients by the bits of the quad origin (x and y are even)
    assign a = Width'(signed'(place_planes[Low +: Coefficient]));
    assign b = Width'(signed'(place_planes[Low+Coefficient +: Coefficient]));
    assign c = Width'(signed'(place_planes[Low+2*Coefficient +: Coefficient]));

    assign term[0] = c;
    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_term
      assign term[1+bit_index] = place_x[bit_index] ? a << (bit_index + 1) : '0;
      assign term[6+bit_index] = place_y[bit_index] ? b << (bit_index + 1) : '0;
    end

    // Reduce the eleven terms to carry-save form
    assign level1[0] = compress(term[0], term[1], term[2]);
    assign level1[1] = compress(term[3], term[4], term[5]);
    assign level1[2] = compress(term[6], term[7], term[8]);
    assign level2[0] = compress(level1[0][Width-1:0], level1[0][2*Width-1:Width], level1[1][Width-1:0]);
    assign level2[1] = compress(level1[1][2*Width-1:Width], level1[2][Width-1:0], level1[2][2*Width-1:Width]);
    assign level3[0] = compress(level2[0][Width-1:0], level2[0][2*Width-1:Width], level2[1][Width-1:0]);
    assign level3[1] = compress(level2[1][2*Width-1:Width], term[9], term[10]);
    assign level4    = compress(level3[0][Width-1:0], level3[0][2*Width-1:Width], level3[1][Width-1:0]);
    assign last_x    = level4[Width-1:0];
    assign last_y    = level4[2*Width-1:Width];
    assign last_z    = level3[1][2*Width-1:Width];

    // Keep the carry word from bit 4 up, since too few terms reach the bits below for the last row to carry there
    assign majority  = (last_x[Width-2:3] & last_y[Width-2:3])
                     | (last_x[Width-2:3] & last_z[Width-2:3])
                     | (last_y[Width-2:3] & last_z[Width-2:3]);

    always_ff @(posedge clk) begin
      if (advance & place_valid) begin
        sum_q   <= last_x ^ last_y ^ last_z;
        carry_q <= majority;
      end
    end

    // Resolve the carries at the quad origin
    always_ff @(posedge clk) begin
      if (advance) begin
        origin_q <= sum_q + {carry_q, 4'd0};
      end
    end

    // Step to each pixel, then scale and clamp
    logic [Width-1:0] a_late;
    logic [Width-1:0] b_late;

    assign a_late = Width'(signed'(scan_planes[Low +: Coefficient]));
    assign b_late = Width'(signed'(scan_planes[Low+Coefficient +: Coefficient]));

    for (genvar p = 0; p < 4; p++) begin : g_pixel
      // The fraction bits below the result only carry into it
      /* verilator lint_off UNUSEDSIGNAL */
      logic [Width-1:0] value;
      /* verilator lint_on UNUSEDSIGNAL */

      assign value = origin_q + ((p & 1) != 0 ? a_late : '0) + ((p & 2) != 0 ? b_late : '0);

      if (plane == 0) begin : g_depth
        logic [23:0] depth;

        // Keep floor(Z / 16) within 0 to 2^24 - 1
        always_comb begin
          if (value[38]) begin
            depth = 24'd0;
          end else if (value[37:28] != 10'd0) begin
            depth = 24'hFF_FFFF;
          end else begin
            depth = value[27:4];
          end
        end

        always_ff @(posedge clk) begin
          if (advance & scan_valid) begin
            quad_depth[24*p +: 24] <= depth;
          end
        end
      end else begin : g_color
        logic [7:0] channel;

        // Keep floor(P / 4096) within 0 to 255
        always_comb begin
          if (value[30]) begin
            channel = 8'd0;
          end else if (value[29:20] != 10'd0) begin
            channel = 8'hFF;
          end else begin
            channel = value[19:12];
          end
        end

        always_ff @(posedge clk) begin
          if (advance & scan_valid) begin
            quad_color[32*p+8*(plane-1) +: 8] <= channel;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= scan_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & scan_valid) begin
      quad_addr  <= scan_addr;
      quad_mask  <= scan_mask;
      quad_state <= scan_state;
    end
  end

  // Free beats 1 and 2 of the slot once the triangle's last item has taken its draw state
  assign release_rest_valid = advance & scan_end;
  assign release_rest_slot  = scan_slot;

  assign scan_ready = advance;
  assign quad_valid = out_valid;
  assign busy       = out_valid;

endmodule
