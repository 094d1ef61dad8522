// Bin bus return stage from a tile group
module bin_bus_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         group_read,
  input  logic [255:0] lane_data,
  output logic         return_valid,
  output logic [255:0] return_data
);

  logic reset_n;
  logic read_done;
  logic data_clk;

  reset_pipe #(
    .STAGES (1)
  ) u_reset_pipe (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n)
  );

  // Track the SRAM read
  // group_read is the stage output, so the SRAMs capture that read at the next edge and
  // their data is on lane_data in the cycle after it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_done <= group_read;
      return_valid <= read_done;
    end
  end

  // Capture the read data
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    return_data <= lane_data;
  end

endmodule
