// Pixel depth and stencil test
module pixel_test (
  input  logic        covered,
  input  logic [23:0] depth_new,
  input  logic [31:0] old_ds,
  input  logic [2:0]  depth_func,
  input  logic        depth_write,
  input  logic [2:0]  stencil_func,
  input  logic [7:0]  stencil_ref,
  input  logic [7:0]  stencil_read_mask,
  input  logic [7:0]  stencil_write_mask,
  input  logic [2:0]  sfail_op,
  input  logic [2:0]  zfail_op,
  input  logic [2:0]  zpass_op,
  output logic [31:0] new_ds,
  output logic [3:0]  byte_enable,
  output logic        pass
);

  logic [23:0] depth_old;
  logic [7:0]  stencil_old;
  logic [7:0]  stencil_left;
  logic [7:0]  stencil_right;
  logic        depth_less;
  logic        depth_equal;
  logic        stencil_less;
  logic        stencil_equal;
  logic        depth_pass;
  logic        stencil_pass;
  logic [7:0]  op_result [8];
  logic [7:0]  sfail_value;
  logic [7:0]  zfail_value;
  logic [7:0]  zpass_value;
  logic [7:0]  stencil_new;
  logic        stencil_change;
  logic        depth_update;

  assign depth_old = old_ds[23:0];
  assign stencil_old = old_ds[31:24];

  // Compare depth and stencil
  assign depth_less = depth_new < depth_old;
  assign depth_equal = depth_new == depth_old;
  assign stencil_left = stencil_ref & stencil_read_mask;
  assign stencil_right = stencil_old & stencil_read_mask;
  assign stencil_less = stencil_left < stencil_right;
  assign stencil_equal = stencil_left == stencil_right;

  // Evaluate comparison functions
  // Code bits 0, 1 and 2 pass on less, equal and greater.
  assign depth_pass = (depth_func[0] & depth_less) | (depth_func[1] & depth_equal) | (depth_func[2] & ~depth_less & ~depth_equal);
  assign stencil_pass = (stencil_func[0] & stencil_less) | (stencil_func[1] & stencil_equal) | (stencil_func[2] & ~stencil_less & ~stencil_equal);

  // Form stencil operations
  assign op_result[0] = stencil_old;
  assign op_result[1] = 8'd0;
  assign op_result[2] = stencil_ref;
  assign op_result[3] = (&stencil_old) ? stencil_old : stencil_old + 8'd1;
  assign op_result[4] = (|stencil_old) ? stencil_old - 8'd1 : stencil_old;
  assign op_result[5] = ~stencil_old;
  assign op_result[6] = stencil_old + 8'd1;
  assign op_result[7] = stencil_old - 8'd1;

  // Apply stencil write mask
  assign sfail_value = (stencil_old & ~stencil_write_mask) | (op_result[sfail_op] & stencil_write_mask);
  assign zfail_value = (stencil_old & ~stencil_write_mask) | (op_result[zfail_op] & stencil_write_mask);
  assign zpass_value = (stencil_old & ~stencil_write_mask) | (op_result[zpass_op] & stencil_write_mask);

  // Select stencil outcome
  always_comb begin
    if (!covered) begin
      stencil_new = stencil_old;
      stencil_change = 1'b0;
    end else if (!stencil_pass) begin
      stencil_new = sfail_value;
      stencil_change = |sfail_op;
    end else if (!depth_pass) begin
      stencil_new = zfail_value;
      stencil_change = |zfail_op;
    end else begin
      stencil_new = zpass_value;
      stencil_change = |zpass_op;
    end
  end

  assign pass = covered & stencil_pass & depth_pass;
  assign depth_update = pass & depth_write;

  // Merge result word
  assign new_ds[23:0] = depth_update ? depth_new : depth_old;
  assign new_ds[31:24] = stencil_new;
  assign byte_enable[2:0] = {3{depth_update}};
  assign byte_enable[3] = stencil_change & (|stencil_write_mask);

endmodule
