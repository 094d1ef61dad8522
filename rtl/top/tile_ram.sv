// Tile buffer SRAM wrapper
module tile_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [7:0]  wbe
);

  logic [63:0] wmask;
  logic        read_clk;
  logic        write_clk;

  // Expand byte enables to the bit mask
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      wmask[8*k +: 8] = {8{wbe[k]}};
    end
  end

  // Clock each port only in the cycles of its access
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_sram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (rdata)
  );

endmodule
