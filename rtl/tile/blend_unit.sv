// Colour blend
module blend_unit (
  input  logic         clk,
  input  logic         rst_n,
  // test result register T
  input  logic         test_valid,
  input  logic [5:0]   test_addr,
  input  logic [127:0] test_ds,
  input  logic [15:0]  test_ds_be,
  input  logic [3:0]   test_pass,
  input  logic [127:0] test_src_color,
  input  logic [127:0] test_dst_color,
  input  logic [9:0]   test_src_select,
  input  logic [9:0]   test_dst_select,
  input  logic [31:0]  test_saturate,
  input  logic [3:0]   test_color_mask,
  // blend stage 1 register B1
  output logic         stage1_valid,
  output logic [5:0]   stage1_addr,
  output logic [127:0] stage1_ds,
  // blend stage 2 register B2
  output logic         blend_valid,
  output logic [5:0]   blend_addr,
  output logic [127:0] blend_ds,
  output logic [15:0]  blend_ds_be,
  output logic [127:0] blend_color,
  output logic [15:0]  blend_color_be,
  output logic [3:0]   blend_pass
);

  logic [15:0]  stage1_ds_be;
  logic [3:0]   stage1_pass;
  logic [15:0]  stage1_color_be;
  logic [127:0] stage1_src_term;
  logic [127:0] stage1_dst_term;

  logic [127:0] src_term;
  logic [127:0] dst_term;
  logic [15:0]  color_be;
  logic [127:0] color_sum;

  // Select blend factor
  // Select bit k-1 stands for factor code k, and no bit for zero.
  function automatic logic [7:0] blend_factor(
    input logic [9:0] select,
    input logic [7:0] src_channel,
    input logic [7:0] src_alpha,
    input logic [7:0] dst_channel,
    input logic [7:0] dst_alpha,
    input logic [7:0] saturate_value
  );
    blend_factor = ({8{select[0]}} & 8'd255)
                 | ({8{select[1]}} & src_channel)
                 | ({8{select[2]}} & ~src_channel)
                 | ({8{select[3]}} & dst_channel)
                 | ({8{select[4]}} & ~dst_channel)
                 | ({8{select[5]}} & src_alpha)
                 | ({8{select[6]}} & ~src_alpha)
                 | ({8{select[7]}} & dst_alpha)
                 | ({8{select[8]}} & ~dst_alpha)
                 | ({8{select[9]}} & saturate_value);
  endfunction

  // Scale by factor
  // round(value * factor / 255) is (t + (t >> 8)) >> 8 with t = value * factor + 128, exact for all byte
  // pairs. Its high byte is that of t plus the carry out of the low byte.
  function automatic logic [7:0] scale(
    input logic [7:0] value,
    input logic [7:0] factor
  );
    logic [15:0] product;
    product = value * factor + 16'd128;
    scale = product[15:8] + 8'(product[7:0] > ~product[15:8]);
  endfunction

  // Form source and destination terms
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        src_term[32*p+8*c +: 8] = scale(
          test_src_color[32*p+8*c +: 8],
          blend_factor(test_src_select, test_src_color[32*p+8*c +: 8], test_src_color[32*p+24 +: 8],
                       test_dst_color[32*p+8*c +: 8], test_dst_color[32*p+24 +: 8], (c == 3) ? 8'd255 : test_saturate[8*p +: 8]));
        dst_term[32*p+8*c +: 8] = scale(
          test_dst_color[32*p+8*c +: 8],
          blend_factor(test_dst_select, test_src_color[32*p+8*c +: 8], test_src_color[32*p+24 +: 8],
                       test_dst_color[32*p+8*c +: 8], test_dst_color[32*p+24 +: 8], (c == 3) ? 8'd255 : test_saturate[8*p +: 8]));
        color_be[4*p+c] = test_pass[p] & test_color_mask[c];
      end
    end
  end

  // Load blend stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= test_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_addr <= test_addr;
    stage1_ds <= test_ds;
    stage1_ds_be <= test_ds_be;
    stage1_pass <= test_pass;
    stage1_color_be <= color_be;
    stage1_src_term <= src_term;
    stage1_dst_term <= dst_term;
  end

  // Add terms and clamp
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [8:0] sum;
      sum = {1'b0, stage1_src_term[8*i +: 8]} + {1'b0, stage1_dst_term[8*i +: 8]};
      color_sum[8*i +: 8] = sum[8] ? 8'd255 : sum[7:0];
    end
  end

  // Load blend stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    blend_addr <= stage1_addr;
    blend_ds <= stage1_ds;
    blend_ds_be <= stage1_ds_be;
    blend_color <= color_sum;
    blend_color_be <= stage1_color_be;
    blend_pass <= stage1_pass;
  end

endmodule
