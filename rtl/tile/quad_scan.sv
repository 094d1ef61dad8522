// Quad scan with row look-ahead
module quad_scan (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         tile_id,
  // bounding box of a triangle completed in the queue at this edge; slots are one-hot
  input  logic               fill_valid,
  input  logic [2:0]         fill_slot,
  input  logic [23:0]        fill_box,
  output logic               fill_keep,
  // triangle queue
  input  logic               head_valid,
  input  logic [2:0]         head_slot,
  output logic               head_open,
  input  logic [2:0][287:0]  slot_edges,
  input  logic [2:0][23:0]   slot_box,
  // beat 0 of the slot read for the last time at this edge
  output logic               release_first_valid,
  output logic [2:0]         release_first_slot,
  // issued quad, two advances ahead of its coverage
  output logic               place_valid,
  output logic [2:0]         place_slot,
  output logic [4:0]         place_x,
  output logic [4:0]         place_y,
  // covered quads, with an end mark on the last item of each triangle
  output logic               scan_valid,
  output logic               scan_end,
  input  logic               scan_ready,
  output logic [2:0]         scan_slot,
  output logic [5:0]         scan_addr,
  output logic [3:0]         scan_mask,
  // status
  output logic               busy
);

  // No edge sum over the bin exceeds 113 * 2^31 in magnitude, so 39 bits hold every sum. The fixed row part
  // stays within 9 * 2^31 and B * y / 2 within 23 * 2^31.
  localparam int Width = 39;
  localparam int OriginWidth = 36;
  localparam int VerticalWidth = 37;

  // Widen a coefficient to the edge sum
  function automatic logic [Width-1:0] widen(input logic [31:0] value);
    return {{(Width-32){value[31]}}, value};
  endfunction

  // Find the rows of the tile's lattice inside the bounding box
  function automatic logic [7:0] row_span(input logic [11:0] box_rows, input logic [1:0] tile_row);
    logic [5:0] y;
    for (int k = 0; k < 8; k++) begin
      y = {3'd0, tile_row, 1'b0} + 6'(6 * k);
      row_span[k] = ({1'b0, y} + 7'd1 >= {1'b0, box_rows[5:0]}) & (y <= box_rows[11:6]);
    end
  endfunction

  // Find the columns of the tile's lattice inside the bounding box
  function automatic logic [7:0] column_span(input logic [11:0] box_columns, input logic [1:0] tile_column);
    logic [5:0] x;
    for (int j = 0; j < 8; j++) begin
      x = {3'(j), tile_column, 1'b0};
      column_span[j] = ({1'b0, x} + 7'd1 >= {1'b0, box_columns[5:0]}) & (x <= box_columns[11:6]);
    end
  endfunction

  // Index the lowest set bit
  function automatic logic [2:0] lowest(input logic [7:0] bits);
    lowest = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (bits[b]) begin
        lowest = 3'(b);
      end
    end
  endfunction

  // Index the highest set bit
  function automatic logic [2:0] highest(input logic [7:0] bits);
    highest = 3'd0;
    for (int b = 0; b < 8; b++) begin
      if (bits[b]) begin
        highest = 3'(b);
      end
    end
  endfunction

  logic [1:0] tile_column;
  logic [1:0] tile_row;
  logic       advance;

  assign tile_column = tile_id[1:0];
  assign tile_row    = tile_id[3:2];
  assign advance     = scan_ready;

  // Select one edge coefficient of a slot by a one-hot tag
  function automatic logic [31:0] pick(input logic [2:0][287:0] slots, input logic [2:0] tag, input logic [8:0] low);
    pick = '0;
    for (int s = 0; s < 3; s++) begin
      pick |= slots[s][low +: 32] & {32{tag[s]}};
    end
  endfunction

  // Lattice span of each queued triangle
  logic [7:0] fill_rows;
  logic [7:0] fill_columns;
  logic [2:0] fill_first;
  logic [2:0] fill_last;
  logic [4:0] fill_y;
  logic [2:0] span_first [3];
  logic [2:0] span_last [3];
  logic [4:0] span_y [3];
  logic [7:0] span_columns [3];

  // Row counter
  logic       counter_valid;
  logic [2:0] counter_slot;
  logic [2:0] counter_k;
  logic [4:0] counter_y;
  logic [2:0] counter_k_last;
  logic       counter_last;
  logic       counter_dispatch;
  logic       counter_free;
  logic       counter_load;
  logic [2:0] head_first;
  logic [2:0] head_last;
  logic [4:0] head_y;

  // Row sum in two parts
  logic                     parts_valid;
  logic [2:0]               parts_slot;
  logic                     parts_last;
  logic [2:0]               parts_k;
  logic [4:0]               parts_y;
  logic [OriginWidth-1:0]   parts_origin [3];
  logic [VerticalWidth-1:0] parts_vertical [3];
  logic                     parts_open;

  // Row sum
  logic             total_valid;
  logic [2:0]       total_slot;
  logic             total_last;
  logic [2:0]       total_k;
  logic [4:0]       total_y;
  logic [Width-1:0] total_sum [3];
  logic             total_open;

  // Row under issue
  logic             row_valid;
  logic [2:0]       row_slot;
  logic             row_last;
  logic [2:0]       row_k;
  logic [4:0]       row_y;
  logic [7:0]       row_mask;
  logic [Width-1:0] row_base [3];
  logic [7:0]       candidates;
  logic [7:0]       row_rest;
  logic             row_done;
  logic             row_take;

  // Issued quad
  logic             issue_valid;
  logic             issue_end;
  logic [2:0]       issue_slot;
  logic [2:0]       issue_j;
  logic [2:0]       issue_k;
  logic [4:0]       issue_y;
  logic [Width-1:0] issue_base [3];

  // Quad edge sums at the best corner
  logic             step_valid;
  logic             step_end;
  logic [2:0]       step_slot;
  logic [2:0]       step_j;
  logic [2:0]       step_k;
  logic [4:0]       step_y;
  logic [Width-1:0] step_edge [3];

  // Covered quad
  logic             out_valid;
  logic             out_end;
  logic [2:0]       out_slot;
  logic [5:0]       out_addr;
  logic [3:0]       out_mask;
  logic [3:0]       pixel_mask;

  // Record the lattice rows and columns of each triangle as its last beat lands
  assign fill_rows    = row_span(fill_box[23:12], tile_row);
  assign fill_columns = column_span(fill_box[11:0], tile_column);
  assign fill_first   = lowest(fill_rows);
  assign fill_last    = highest(fill_rows);
  assign fill_y       = 5'(tile_row) + 5'(3 * fill_first);

  // Record every completed triangle, since one that is not kept leaves its slot free for the next
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (fill_valid & fill_slot[s]) begin
        span_first[s]   <= fill_first;
        span_last[s]    <= fill_last;
        span_y[s]       <= fill_y;
        span_columns[s] <= fill_columns;
      end
    end
  end

  // Keep only a triangle whose box reaches the tile's lattice
  // A triangle that misses the tile never holds a slot, so tiles that a small triangle misses keep up with the chain.
  assign fill_keep = (fill_rows != 8'd0) & (fill_columns != 8'd0);

  // Read the span of the oldest waiting triangle
  always_comb begin
    head_first = '0;
    head_last  = '0;
    head_y     = '0;
    for (int s = 0; s < 3; s++) begin
      head_first |= span_first[s] & {3{head_slot[s]}};
      head_last  |= span_last[s] & {3{head_slot[s]}};
      head_y     |= span_y[s] & {5{head_slot[s]}};
    end
  end

  // Start the next triangle as the last row of the current one leaves
  // With no older triangle waiting, take one in the cycle its last beat arrives, with its span from the box on the
  // chain. The counter loads a completing triangle before the keep decision settles, and stays empty if it is not kept.
  assign counter_last     = counter_k == counter_k_last;
  assign counter_dispatch = counter_valid & parts_open;
  assign counter_free     = ~counter_valid | (parts_open & counter_last);
  assign counter_load     = (head_valid | fill_valid) & counter_free;
  assign head_open        = counter_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_valid <= 1'b0;
    end else if (counter_load) begin
      counter_valid <= head_valid | fill_keep;
    end else if (counter_dispatch & counter_last) begin
      counter_valid <= 1'b0;
    end
  end

  // Rows in the box are contiguous, so step down one lattice row (6 pixels) at a time
  always_ff @(posedge clk) begin
    if (counter_load) begin
      counter_slot <= head_slot;
      if (head_valid) begin
        counter_k      <= head_first;
        counter_y      <= head_y;
        counter_k_last <= head_last;
      end else begin
        counter_k      <= fill_first;
        counter_y      <= fill_y;
        counter_k_last <= fill_last;
      end
    end else if (counter_dispatch) begin
      counter_k <= counter_k + 3'd1;
      counter_y <= counter_y + 5'd3;
    end
  end

  // Read the columns and box of a triangle from its slot
  logic [7:0]  total_columns;
  logic [23:0] step_box;

  always_comb begin
    total_columns = '0;
    step_box      = '0;
    for (int s = 0; s < 3; s++) begin
      total_columns |= span_columns[s] & {8{total_slot[s]}};
      step_box      |= slot_box[s] & {24{step_slot[s]}};
    end
  end

  // Sum the edges at the row's first quad in two parts
  // The fixed part holds the best-corner offset and the fill rule, so a sum at or above zero passes.
  assign parts_open = ~parts_valid | total_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parts_valid <= 1'b0;
    end else if (parts_open) begin
      parts_valid <= counter_dispatch;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_row_parts
    logic [31:0]              a_in;
    logic [31:0]              b_in;
    logic [31:0]              c_in;
    logic [OriginWidth-1:0]   a;
    logic [OriginWidth-1:0]   b_positive;
    logic [OriginWidth-1:0]   c;
    logic [VerticalWidth-1:0] b;
    logic                     top_left;
    logic [OriginWidth-1:0]   origin;
    logic [VerticalWidth-1:0] vertical;

    assign a_in = pick(slot_edges, counter_slot, 9'(96 * i));
    assign b_in = pick(slot_edges, counter_slot, 9'(96 * i + 32));
    assign c_in = pick(slot_edges, counter_slot, 9'(96 * i + 64));
    assign a    = OriginWidth'(signed'(a_in));
    assign c    = OriginWidth'(signed'(c_in));
    assign b    = VerticalWidth'(signed'(b_in));

    assign top_left   = (~a_in[31] & (a_in != 32'd0)) | ((a_in == 32'd0) & ~b_in[31] & (b_in != 32'd0));
    assign b_positive = b_in[31] ? '0 : OriginWidth'(b_in);

    assign origin = c
                  + (tile_column[0] ? a << 1 : '0)
                  + (tile_column[1] ? a << 2 : '0)
                  + (a_in[31] ? '0 : a)
                  + b_positive
                  + OriginWidth'(top_left)
                  - OriginWidth'(1);

    // Sum B * y / 2, since y is even
    assign vertical = (counter_y[0] ? b      : '0)
                    + (counter_y[1] ? b << 1 : '0)
                    + (counter_y[2] ? b << 2 : '0)
                    + (counter_y[3] ? b << 3 : '0)
                    + (counter_y[4] ? b << 4 : '0);

    always_ff @(posedge clk) begin
      if (parts_open & counter_dispatch) begin
        parts_origin[i]   <= origin;
        parts_vertical[i] <= vertical;
      end
    end

    // Add the two parts, B * y / 2 doubled
    always_ff @(posedge clk) begin
      if (total_open & parts_valid) begin
        total_sum[i] <= Width'(signed'(parts_origin[i])) + Width'(signed'({parts_vertical[i], 1'b0}));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (parts_open & counter_dispatch) begin
      parts_slot <= counter_slot;
      parts_last <= counter_last;
      parts_k    <= counter_k;
      parts_y    <= counter_y;
    end
  end

  assign total_open = ~total_valid | row_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else if (total_open) begin
      total_valid <= parts_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (total_open & parts_valid) begin
      total_slot <= parts_slot;
      total_last <= parts_last;
      total_k    <= parts_k;
      total_y    <= parts_y;
    end
  end

  // Test all eight quads of the row at once
  // Each edge sum steps by 8A from one lattice column to the next, and only the sign of each of the 24 sums is kept.
  logic [7:0] edge_pass [3];

  for (genvar i = 0; i < 3; i++) begin : g_row_test
    logic [Width-1:0] a;

    assign a = widen(pick(slot_edges, total_slot, 9'(96 * i)));

    for (genvar j = 0; j < 8; j++) begin : g_column
      // Only the sign of each sum is used
      /* verilator lint_off UNUSEDSIGNAL */
      logic [Width-1:0] column_sum;
      /* verilator lint_on UNUSEDSIGNAL */

      assign column_sum = total_sum[i]
                        + ((j & 1) != 0 ? a << 3 : '0)
                        + ((j & 2) != 0 ? a << 4 : '0)
                        + ((j & 4) != 0 ? a << 5 : '0);
      assign edge_pass[i][j] = ~column_sum[Width-1];
    end

    always_ff @(posedge clk) begin
      if (row_take & total_valid) begin
        row_base[i] <= total_sum[i];
      end
    end
  end

  assign candidates = edge_pass[0] & edge_pass[1] & edge_pass[2] & total_columns;

  // Issue one candidate quad a cycle, lowest column first
  assign row_rest = row_mask & (row_mask - 8'd1);
  assign row_done = row_rest == 8'd0;
  assign row_take = ~row_valid | (row_done & advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (row_take) begin
      row_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_take & total_valid) begin
      row_slot <= total_slot;
      row_last <= total_last;
      row_k    <= total_k;
      row_y    <= total_y;
      row_mask <= candidates;
    end else if (row_valid & advance) begin
      row_mask <= row_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_end   <= 1'b0;
    end else if (advance) begin
      issue_valid <= row_valid & (row_mask != 8'd0);
      issue_end   <= row_valid & row_last & row_done;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & row_valid) begin
      issue_slot <= row_slot;
      issue_j    <= lowest(row_mask);
      issue_k    <= row_k;
      issue_y    <= row_y;
      for (int i = 0; i < 3; i++) begin
        issue_base[i] <= row_base[i];
      end
    end
  end

  assign place_valid = issue_valid;
  assign place_slot  = issue_slot;
  assign place_x     = {issue_j, tile_column};
  assign place_y     = issue_y;

  // Step each edge to the issued column
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_end   <= 1'b0;
    end else if (advance) begin
      step_valid <= issue_valid;
      step_end   <= issue_end;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_column_step
    logic [Width-1:0] a;

    assign a = widen(pick(slot_edges, issue_slot, 9'(96 * i)));

    always_ff @(posedge clk) begin
      if (advance & issue_valid) begin
        step_edge[i] <= issue_base[i]
                      + (issue_j[0] ? a << 3 : '0)
                      + (issue_j[1] ? a << 4 : '0)
                      + (issue_j[2] ? a << 5 : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance & (issue_valid | issue_end)) begin
      step_slot <= issue_slot;
      step_j    <= issue_j;
      step_k    <= issue_k;
      step_y    <= issue_y;
    end
  end

  // Test each pixel of the quad against the edges and the box
  // The quad sum is at the best corner, so the other pixels lie |A|, |B| or both lower.
  logic [3:0] edge_cover [3];
  logic [3:0] box_cover;

  for (genvar i = 0; i < 3; i++) begin : g_pixel_test
    logic [Width-1:0] a;
    logic [Width-1:0] b;
    logic [Width-1:0] a_far;
    logic [Width-1:0] b_far;
    logic             best_x;
    logic             best_y;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [Width-1:0] sum_x;
    logic [Width-1:0] sum_y;
    logic [Width-1:0] sum_xy;
    /* verilator lint_on UNUSEDSIGNAL */

    assign a      = widen(pick(slot_edges, step_slot, 9'(96 * i)));
    assign b      = widen(pick(slot_edges, step_slot, 9'(96 * i + 32)));
    assign best_x = ~a[Width-1];
    assign best_y = ~b[Width-1];

    // Subtract |A| as A or ~A plus one
    assign a_far  = best_x ? ~a : a;
    assign b_far  = best_y ? ~b : b;
    assign sum_x  = step_edge[i] + a_far + Width'(best_x);
    assign sum_y  = step_edge[i] + b_far + Width'(best_y);
    assign sum_xy = step_edge[i] + a_far + b_far + Width'(best_x) + Width'(best_y);

    for (genvar p = 0; p < 4; p++) begin : g_pixel
      logic far_x;
      logic far_y;

      assign far_x = (p & 1) != 0 ? ~best_x : best_x;
      assign far_y = (p & 2) != 0 ? ~best_y : best_y;

      always_comb begin
        case ({far_y, far_x})
          2'b00:   edge_cover[i][p] = ~step_edge[i][Width-1];
          2'b01:   edge_cover[i][p] = ~sum_x[Width-1];
          2'b10:   edge_cover[i][p] = ~sum_y[Width-1];
          default: edge_cover[i][p] = ~sum_xy[Width-1];
        endcase
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pixel_box
    logic [5:0]  x;
    logic [5:0]  y;
    logic [23:0] box;

    assign box = step_box;
    assign x   = {step_j, tile_column, 1'(p & 1)};
    assign y   = {step_y, 1'(p >> 1)};
    assign box_cover[p] = (x >= box[5:0]) & (x <= box[11:6]) & (y >= box[17:12]) & (y <= box[23:18]);
  end

  assign pixel_mask = edge_cover[0] & edge_cover[1] & edge_cover[2] & box_cover;

  // Free beat 0 of the slot as the triangle's end mark leaves the pixel test, its last reader
  assign release_first_valid = advance & step_end;
  assign release_first_slot  = step_slot;

  // Drop quads with no covered pixel, but keep their end mark
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end   <= 1'b0;
    end else if (advance) begin
      out_valid <= step_valid & (pixel_mask != 4'd0);
      out_end   <= step_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & (step_valid | step_end)) begin
      out_slot <= step_slot;
      out_addr <= {step_k, step_j};
      out_mask <= pixel_mask;
    end
  end

  assign scan_valid = out_valid;
  assign scan_end   = out_end;
  assign scan_slot  = out_slot;
  assign scan_addr  = out_addr;
  assign scan_mask  = out_mask;

  assign busy = counter_valid | parts_valid | total_valid | row_valid | issue_valid | issue_end | step_valid | step_end
              | out_valid | out_end;

endmodule
