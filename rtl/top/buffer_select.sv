// Tile buffer select
module buffer_select (
  input  logic         clk,
  input  logic         rst_n,
  // raster tile
  input  logic         buf_ds_ren,
  input  logic         buf_col_ren,
  input  logic [5:0]   buf_raddr,
  output logic [127:0] buf_ds_rdata,
  output logic [127:0] buf_col_rdata,
  input  logic         buf_ds_wen,
  input  logic         buf_col_wen,
  input  logic [5:0]   buf_waddr,
  input  logic [127:0] buf_ds_wdata,
  input  logic [127:0] buf_col_wdata,
  input  logic [15:0]  buf_ds_wbe,
  input  logic [15:0]  buf_col_wbe,
  // bin engine, from the group bus stage
  input  logic         group_owner,
  input  logic [3:0]   group_wen,
  input  logic [3:0]   group_ren,
  input  logic         group_clear,
  input  logic [5:0]   group_addr,
  input  logic [63:0]  group_lane,
  output logic [63:0]  engine_rdata,
  // SRAMs: 0 depth upper, 1 depth lower, 2 colour upper, 3 colour lower
  output logic [3:0]   ram_ren,
  output logic [5:0]   ram_raddr,
  output logic [3:0]   ram_wen,
  output logic [5:0]   ram_waddr,
  output logic [255:0] ram_wdata,
  output logic [31:0]  ram_wbe,
  input  logic [255:0] ram_rdata
);

  logic        reset_n;
  logic        engine_owns;
  logic [1:0]  read_choice;
  logic [63:0] engine_ds_word;
  logic [63:0] engine_col_word;

  reset_pipe #(
    .STAGES (1)
  ) u_reset_pipe (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n)
  );

  // Register the buffer owner
  // The select changes only while the tile is idle and no engine access is in flight.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_owns <= 1'b0;
    end else begin
      engine_owns <= group_owner;
    end
  end

  // Remember which SRAM the engine read
  always_ff @(posedge clk) begin
    if (|group_ren) begin
      read_choice <= {group_ren[3] | group_ren[2], group_ren[3] | group_ren[1]};
    end
  end

  // Spread the clear values
  // A clear lane carries the depth value in bits 31:0 and the colour value in bits 63:32.
  assign engine_ds_word = {group_clear ? group_lane[31:0] : group_lane[63:32], group_lane[31:0]};
  assign engine_col_word = {group_lane[63:32], group_clear ? group_lane[63:32] : group_lane[31:0]};

  // Select the SRAM ports
  always_comb begin
    if (engine_owns) begin
      ram_ren = group_ren;
      ram_raddr = group_addr;
      ram_wen = group_wen;
      ram_waddr = group_addr;
      ram_wdata = {engine_col_word, engine_col_word, engine_ds_word, engine_ds_word};
      ram_wbe = {32{1'b1}};
    end else begin
      ram_ren = {buf_col_ren, buf_col_ren, buf_ds_ren, buf_ds_ren};
      ram_raddr = buf_raddr;
      ram_wen = {buf_col_wen, buf_col_wen, buf_ds_wen, buf_ds_wen};
      ram_waddr = buf_waddr;
      ram_wdata = {buf_col_wdata, buf_ds_wdata};
      ram_wbe = {buf_col_wbe, buf_ds_wbe};
    end
  end

  // Return read data
  assign buf_ds_rdata = ram_rdata[127:0];
  assign buf_col_rdata = ram_rdata[255:128];
  assign engine_rdata = ram_rdata[64*read_choice +: 64];

endmodule
