// Raster partition reference model
package raster_model_pkg;

  localparam int BIN_WIDTH = 64;
  localparam int BIN_HEIGHT = 48;
  localparam int DEPTH_MAX = 24'hFF_FFFF;

  // Hold the loop bounds in variables, because constant bounds let the simulator unroll the pixel loops
  int bin_rows = BIN_HEIGHT;
  int bin_columns = BIN_WIDTH;
  int quad_rows = BIN_HEIGHT / 2;
  int quad_columns = BIN_WIDTH / 2;

  // Comparison functions
  localparam int FUNC_NEVER = 0;
  localparam int FUNC_LESS = 1;
  localparam int FUNC_EQUAL = 2;
  localparam int FUNC_LEQUAL = 3;
  localparam int FUNC_GREATER = 4;
  localparam int FUNC_NOTEQUAL = 5;
  localparam int FUNC_GEQUAL = 6;
  localparam int FUNC_ALWAYS = 7;

  // Stencil operations
  localparam int OP_KEEP = 0;
  localparam int OP_ZERO = 1;
  localparam int OP_REPLACE = 2;
  localparam int OP_INCR_SAT = 3;
  localparam int OP_DECR_SAT = 4;
  localparam int OP_INVERT = 5;
  localparam int OP_INCR_WRAP = 6;
  localparam int OP_DECR_WRAP = 7;

  // Blend factors
  localparam int FACTOR_ZERO = 0;
  localparam int FACTOR_ONE = 1;
  localparam int FACTOR_SRC_COLOR = 2;
  localparam int FACTOR_ONE_MINUS_SRC_COLOR = 3;
  localparam int FACTOR_DST_COLOR = 4;
  localparam int FACTOR_ONE_MINUS_DST_COLOR = 5;
  localparam int FACTOR_SRC_ALPHA = 6;
  localparam int FACTOR_ONE_MINUS_SRC_ALPHA = 7;
  localparam int FACTOR_DST_ALPHA = 8;
  localparam int FACTOR_ONE_MINUS_DST_ALPHA = 9;
  localparam int FACTOR_SRC_ALPHA_SATURATE = 10;

  // Draw state, bit for bit as on the primitive stream
  typedef struct packed {
    logic [18:0] reserved;
    logic [3:0]  color_mask;
    logic [3:0]  dst_factor;
    logic [3:0]  src_factor;
    logic        blend_enable;
    logic [2:0]  zpass_op;
    logic [2:0]  zfail_op;
    logic [2:0]  sfail_op;
    logic [7:0]  stencil_write_mask;
    logic [7:0]  stencil_read_mask;
    logic [7:0]  stencil_ref;
    logic [2:0]  stencil_func;
    logic        depth_write;
    logic [2:0]  depth_func;
    logic [5:0]  ymax;
    logic [5:0]  ymin;
    logic [5:0]  xmax;
    logic [5:0]  xmin;
  } draw_state_t;

  typedef struct packed {
    logic [31:0] c;
    logic [31:0] b;
    logic [31:0] a;
  } plane_t;

  typedef struct packed {
    logic [23:0] c;
    logic [23:0] b;
    logic [23:0] a;
  } color_plane_t;

  // Triangle word T[767:0]
  typedef struct packed {
    draw_state_t        state;
    color_plane_t [3:0] color;
    plane_t             depth;
    plane_t [2:0]       edges;
  } triangle_t;

  // Evaluate a plane at a pixel centre
  function automatic longint plane_value(logic [31:0] a, logic [31:0] b, logic [31:0] c, int x, int y);
    longint la;
    longint lb;
    longint lc;
    la = longint'($signed(a));
    lb = longint'($signed(b));
    lc = longint'($signed(c));
    return lc + la * x + lb * y;
  endfunction

  function automatic longint color_plane_value(color_plane_t p, int x, int y);
    longint la;
    longint lb;
    longint lc;
    la = longint'($signed(p.a));
    lb = longint'($signed(p.b));
    lc = longint'($signed(p.c));
    return lc + la * x + lb * y;
  endfunction

  // Apply the edge test with the top-left rule
  function automatic bit edge_inside(plane_t e, int x, int y);
    longint value;
    longint la;
    longint lb;
    value = plane_value(e.a, e.b, e.c, x, y);
    la = longint'($signed(e.a));
    lb = longint'($signed(e.b));
    if (value > 0)
      return 1;
    if (value == 0 && (la > 0 || (la == 0 && lb > 0)))
      return 1;
    return 0;
  endfunction

  function automatic bit pixel_covered(triangle_t t, int x, int y);
    if (x < int'(t.state.xmin) || x > int'(t.state.xmax))
      return 0;
    if (y < int'(t.state.ymin) || y > int'(t.state.ymax) || y >= BIN_HEIGHT)
      return 0;
    for (int i = 0; i < 3; i++)
      if (!edge_inside(t.edges[i], x, y))
        return 0;
    return 1;
  endfunction

  function automatic int unsigned pixel_depth(triangle_t t, int x, int y);
    longint z;
    z = plane_value(t.depth.a, t.depth.b, t.depth.c, x, y) >>> 4;
    if (z < 0)
      return 0;
    if (z > DEPTH_MAX)
      return DEPTH_MAX;
    return int'(z);
  endfunction

  function automatic bit [31:0] pixel_color(triangle_t t, int x, int y);
    bit [31:0] rgba;
    longint value;
    for (int k = 0; k < 4; k++) begin
      value = color_plane_value(t.color[k], x, y) >>> 12;
      if (value < 0)
        value = 0;
      if (value > 255)
        value = 255;
      rgba[8*k +: 8] = value[7:0];
    end
    return rgba;
  endfunction

  function automatic bit compare_pass(int func, int unsigned left, int unsigned right);
    case (func)
      FUNC_NEVER:    return 0;
      FUNC_LESS:     return left < right;
      FUNC_EQUAL:    return left == right;
      FUNC_LEQUAL:   return left <= right;
      FUNC_GREATER:  return left > right;
      FUNC_NOTEQUAL: return left != right;
      FUNC_GEQUAL:   return left >= right;
      default:       return 1;
    endcase
  endfunction

  function automatic bit [7:0] stencil_operation(int op, bit [7:0] value, bit [7:0] reference);
    case (op)
      OP_KEEP:      return value;
      OP_ZERO:      return 8'd0;
      OP_REPLACE:   return reference;
      OP_INCR_SAT:  return (value == 8'hFF) ? 8'hFF : value + 8'd1;
      OP_DECR_SAT:  return (value == 8'h00) ? 8'h00 : value - 8'd1;
      OP_INVERT:    return ~value;
      OP_INCR_WRAP: return value + 8'd1;
      default:      return value - 8'd1;
    endcase
  endfunction

  // Write a stencil value under the write mask
  function automatic bit [7:0] stencil_update(int op, bit [7:0] value, bit [7:0] reference, bit [7:0] write_mask);
    return (value & ~write_mask) | (stencil_operation(op, value, reference) & write_mask);
  endfunction

  function automatic int scale255(int x, int y);
    return (x * y + 127) / 255;
  endfunction

  function automatic int blend_factor(int code, int channel, bit [31:0] source, bit [31:0] dest);
    int s_c;
    int d_c;
    int s_a;
    int d_a;
    s_c = int'(source[8*channel +: 8]);
    d_c = int'(dest[8*channel +: 8]);
    s_a = int'(source[31:24]);
    d_a = int'(dest[31:24]);
    case (code)
      FACTOR_ZERO:                return 0;
      FACTOR_ONE:                 return 255;
      FACTOR_SRC_COLOR:           return s_c;
      FACTOR_ONE_MINUS_SRC_COLOR: return 255 - s_c;
      FACTOR_DST_COLOR:           return d_c;
      FACTOR_ONE_MINUS_DST_COLOR: return 255 - d_c;
      FACTOR_SRC_ALPHA:           return s_a;
      FACTOR_ONE_MINUS_SRC_ALPHA: return 255 - s_a;
      FACTOR_DST_ALPHA:           return d_a;
      FACTOR_ONE_MINUS_DST_ALPHA: return 255 - d_a;
      FACTOR_SRC_ALPHA_SATURATE:  return (channel == 3) ? 255 : ((s_a < 255 - d_a) ? s_a : 255 - d_a);
      default:                    return 0;
    endcase
  endfunction

  function automatic bit [31:0] blend_color(draw_state_t st, bit [31:0] source, bit [31:0] dest);
    bit [31:0] result;
    int sum;
    for (int c = 0; c < 4; c++) begin
      sum = scale255(int'(source[8*c +: 8]), blend_factor(int'(st.src_factor), c, source, dest))
          + scale255(int'(dest[8*c +: 8]), blend_factor(int'(st.dst_factor), c, source, dest));
      if (sum > 255)
        sum = 255;
      result[8*c +: 8] = sum[7:0];
    end
    return result;
  endfunction

  // Fill the L2 where nothing has been written
  function automatic bit [31:0] mix32(longint unsigned value);
    value = value ^ (value >> 33);
    value = value * 64'hFF51_AFD7_ED55_8CCD;
    value = value ^ (value >> 33);
    value = value * 64'hC4CE_B9FE_1A85_EC53;
    value = value ^ (value >> 33);
    return value[31:0];
  endfunction

  function automatic bit [255:0] l2_default_line(longint line);
    bit [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = mix32(longint'(line * 8 + i) ^ 64'h5A5A_0000_0000);
    return data;
  endfunction

  // Byte address of one 32-byte beat of a bin row
  function automatic longint row_address(longint base, longint pitch, int y, int beat);
    return (base + longint'(y) * pitch + 32 * beat) & 40'hFF_FFFF_FFFF;
  endfunction

  class raster_model;

    // Tile buffer
    bit [31:0] depth_word [BIN_HEIGHT][BIN_WIDTH];
    bit [31:0] color_word [BIN_HEIGHT][BIN_WIDTH];
    bit        depth_unknown [BIN_HEIGHT][BIN_WIDTH];
    bit [3:0]  color_unknown [BIN_HEIGHT][BIN_WIDTH];
    int        last_writer [BIN_HEIGHT][BIN_WIDTH];

    // Expected L2, one 32-byte line per key, and its unknown pixels
    bit [255:0] l2_line [longint];
    bit [7:0]   l2_unknown [longint];

    // Totals
    longint triangles;
    longint fragments;
    longint quads;
    bit     counts_exact;

    // Rule coverage
    int depth_outcome [8][2];
    int stencil_outcome [8][2];
    int operation_applied [3][8];
    int operation_changed [3][8];
    int src_factor_used [16];
    int dst_factor_used [16];
    int mask_used [16];
    int depth_write_used [2];

    function new();
      for (int y = 0; y < bin_rows; y++)
        for (int x = 0; x < bin_columns; x++) begin
          depth_word[y][x] = 0;
          color_word[y][x] = 0;
          depth_unknown[y][x] = 1;
          color_unknown[y][x] = 4'hF;
          last_writer[y][x] = -1;
        end
      triangles = 0;
      fragments = 0;
      quads = 0;
      counts_exact = 1;
      for (int i = 0; i < 8; i++) begin
        depth_outcome[i] = '{0, 0};
        stencil_outcome[i] = '{0, 0};
        for (int j = 0; j < 3; j++) begin
          operation_applied[j][i] = 0;
          operation_changed[j][i] = 0;
        end
      end
      for (int i = 0; i < 16; i++) begin
        src_factor_used[i] = 0;
        dst_factor_used[i] = 0;
        mask_used[i] = 0;
      end
      depth_write_used = '{0, 0};
    endfunction

    // Draw one accepted triangle
    function void draw(triangle_t t, int index);
      bit any;
      triangles++;
      for (int qy = 0; qy < quad_rows; qy++)
        for (int qx = 0; qx < quad_columns; qx++) begin
          any = 0;
          for (int p = 0; p < 4; p++) begin
            int x;
            int y;
            x = 2 * qx + (p & 1);
            y = 2 * qy + (p >> 1);
            if (pixel_covered(t, x, y)) begin
              any = 1;
              process_pixel(t, x, y, index);
            end
          end
          if (any)
            quads++;
        end
    endfunction

    function void process_pixel(triangle_t t, int x, int y, int index);
      draw_state_t st;
      bit [7:0] s_old;
      bit [7:0] s_new;
      bit [23:0] z_old;
      bit [23:0] z_new;
      bit [31:0] source;
      bit [31:0] result;
      bit stencil_pass;
      bit depth_pass;
      st = t.state;
      last_writer[y][x] = index;

      // Unknown depth and stencil leave the outcome unknown
      if (depth_unknown[y][x]) begin
        counts_exact = 0;
        color_unknown[y][x] |= st.color_mask;
        return;
      end
      s_old = depth_word[y][x][31:24];
      z_old = depth_word[y][x][23:0];
      z_new = pixel_depth(t, x, y);

      // Stencil test
      stencil_pass = compare_pass(int'(st.stencil_func), st.stencil_ref & st.stencil_read_mask,
                                  s_old & st.stencil_read_mask);
      stencil_outcome[st.stencil_func][stencil_pass]++;
      if (!stencil_pass) begin
        s_new = stencil_update(int'(st.sfail_op), s_old, st.stencil_ref, st.stencil_write_mask);
        note_operation(0, int'(st.sfail_op), s_old, s_new);
        depth_word[y][x] = {s_new, z_old};
        return;
      end

      // Depth test
      depth_pass = compare_pass(int'(st.depth_func), z_new, z_old);
      depth_outcome[st.depth_func][depth_pass]++;
      if (!depth_pass) begin
        s_new = stencil_update(int'(st.zfail_op), s_old, st.stencil_ref, st.stencil_write_mask);
        note_operation(1, int'(st.zfail_op), s_old, s_new);
        depth_word[y][x] = {s_new, z_old};
        return;
      end

      // Both pass
      fragments++;
      s_new = stencil_update(int'(st.zpass_op), s_old, st.stencil_ref, st.stencil_write_mask);
      note_operation(2, int'(st.zpass_op), s_old, s_new);
      depth_word[y][x] = {s_new, st.depth_write ? z_new : z_old};
      depth_write_used[st.depth_write]++;
      mask_used[st.color_mask]++;
      source = pixel_color(t, x, y);
      if (st.blend_enable) begin
        src_factor_used[st.src_factor]++;
        dst_factor_used[st.dst_factor]++;
        if (color_unknown[y][x] != 0) begin
          color_unknown[y][x] |= st.color_mask;
          return;
        end
        result = blend_color(st, source, color_word[y][x]);
      end else begin
        result = source;
      end
      for (int c = 0; c < 4; c++)
        if (st.color_mask[c]) begin
          color_word[y][x][8*c +: 8] = result[8*c +: 8];
          color_unknown[y][x][c] = 0;
        end
    endfunction

    function void note_operation(int slot, int op, bit [7:0] old_value, bit [7:0] new_value);
      operation_applied[slot][op]++;
      if (old_value != new_value)
        operation_changed[slot][op]++;
    endfunction

    // Forget every pixel that a triangle could have touched
    function void forget_triangle(triangle_t t);
      for (int y = 0; y < bin_rows; y++)
        for (int x = 0; x < bin_columns; x++)
          if (pixel_covered(t, x, y)) begin
            depth_unknown[y][x] = 1;
            color_unknown[y][x] = 4'hF;
          end
      counts_exact = 0;
    endfunction

    function void forget_surfaces(bit depth_select, bit color_select);
      for (int y = 0; y < bin_rows; y++)
        for (int x = 0; x < bin_columns; x++) begin
          if (depth_select)
            depth_unknown[y][x] = 1;
          if (color_select)
            color_unknown[y][x] = 4'hF;
        end
    endfunction

    // Clear command
    function void clear(bit depth_select, bit color_select, bit [31:0] depth_value, bit [31:0] color_value);
      for (int y = 0; y < bin_rows; y++)
        for (int x = 0; x < bin_columns; x++) begin
          if (depth_select) begin
            depth_word[y][x] = depth_value;
            depth_unknown[y][x] = 0;
            last_writer[y][x] = -2;
          end
          if (color_select) begin
            color_word[y][x] = color_value;
            color_unknown[y][x] = 0;
            last_writer[y][x] = -2;
          end
        end
    endfunction

    function bit [255:0] expected_line(longint line);
      if (l2_line.exists(line))
        return l2_line[line];
      return l2_default_line(line);
    endfunction

    function bit [7:0] expected_unknown(longint line);
      if (l2_unknown.exists(line))
        return l2_unknown[line];
      return 8'h00;
    endfunction

    // Resolve command: tile buffer to the expected L2
    function void resolve(bit depth_select, bit color_select, longint depth_base, longint depth_pitch,
                          longint color_base, longint color_pitch);
      for (int surface = 0; surface < 2; surface++) begin
        if ((surface == 0 && !depth_select) || (surface == 1 && !color_select))
          continue;
        for (int y = 0; y < bin_rows; y++)
          for (int beat = 0; beat < 8; beat++) begin
            longint line;
            bit [255:0] data;
            bit [7:0] unknown;
            line = (surface == 0 ? row_address(depth_base, depth_pitch, y, beat)
                                 : row_address(color_base, color_pitch, y, beat)) >> 5;
            for (int i = 0; i < 8; i++) begin
              int x;
              x = 8 * beat + i;
              data[32*i +: 32] = (surface == 0) ? depth_word[y][x] : color_word[y][x];
              unknown[i] = (surface == 0) ? depth_unknown[y][x] : (color_unknown[y][x] != 0);
            end
            l2_line[line] = data;
            l2_unknown[line] = unknown;
          end
      end
    endfunction

    // Forget the L2 rows of a resolve that was cut short
    function void forget_rows(bit depth_select, bit color_select, longint depth_base, longint depth_pitch,
                              longint color_base, longint color_pitch);
      for (int surface = 0; surface < 2; surface++) begin
        if ((surface == 0 && !depth_select) || (surface == 1 && !color_select))
          continue;
        for (int y = 0; y < bin_rows; y++)
          for (int beat = 0; beat < 8; beat++) begin
            longint line;
            line = (surface == 0 ? row_address(depth_base, depth_pitch, y, beat)
                                 : row_address(color_base, color_pitch, y, beat)) >> 5;
            l2_line[line] = expected_line(line);
            l2_unknown[line] = 8'hFF;
          end
      end
    endfunction

    // Load command: expected L2 to the tile buffer
    function void load(bit depth_select, bit color_select, longint depth_base, longint depth_pitch,
                       longint color_base, longint color_pitch);
      for (int surface = 0; surface < 2; surface++) begin
        if ((surface == 0 && !depth_select) || (surface == 1 && !color_select))
          continue;
        for (int y = 0; y < bin_rows; y++)
          for (int beat = 0; beat < 8; beat++) begin
            longint line;
            bit [255:0] data;
            bit [7:0] unknown;
            line = (surface == 0 ? row_address(depth_base, depth_pitch, y, beat)
                                 : row_address(color_base, color_pitch, y, beat)) >> 5;
            data = expected_line(line);
            unknown = expected_unknown(line);
            for (int i = 0; i < 8; i++) begin
              int x;
              x = 8 * beat + i;
              if (surface == 0) begin
                depth_word[y][x] = data[32*i +: 32];
                depth_unknown[y][x] = unknown[i];
              end else begin
                color_word[y][x] = data[32*i +: 32];
                color_unknown[y][x] = unknown[i] ? 4'hF : 4'h0;
              end
              last_writer[y][x] = -3;
            end
          end
      end
    endfunction

  endclass

endpackage
