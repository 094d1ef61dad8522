// Reset pipeline
module reset_pipe #(
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage_n;

  // Shift the reset through the stages
  always_ff @(posedge clk) begin
    stage_n[0] <= rst_n_in;
    for (int i = 1; i < STAGES; i++) begin
      stage_n[i] <= stage_n[i-1];
    end
  end

  assign rst_n_out = stage_n[STAGES-1];

endmodule
