// Bin bus stage to a tile group
module bin_bus_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // from the bin engine
  input  logic         bus_owner,
  input  logic         bus_select,
  input  logic [3:0]   bus_wen,
  input  logic [3:0]   bus_ren,
  input  logic         bus_clear,
  input  logic [5:0]   bus_addr,
  input  logic [255:0] bus_data,
  // to the group's buffer selects
  output logic         group_owner,
  output logic [3:0]   group_wen,
  output logic [3:0]   group_ren,
  output logic         group_read,
  output logic         group_clear,
  output logic [5:0]   group_addr,
  output logic [255:0] group_data
);

  logic reset_n;
  logic data_load;
  logic data_clk;

  reset_pipe #(
    .STAGES (1)
  ) u_reset_pipe (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n)
  );

  // Register the access enables
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_owner <= 1'b0;
      group_wen <= 4'd0;
      group_ren <= 4'd0;
      group_read <= 1'b0;
    end else begin
      group_owner <= bus_owner;
      group_wen <= bus_select ? bus_wen : 4'd0;
      group_ren <= bus_select ? bus_ren : 4'd0;
      group_read <= bus_select & (|bus_ren);
    end
  end

  // Register the address
  always_ff @(posedge clk) begin
    group_clear <= bus_clear;
    group_addr <= bus_addr;
  end

  // Register write data for this group only
  assign data_load = bus_select & (|bus_wen);

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    group_data <= bus_data;
  end

endmodule
