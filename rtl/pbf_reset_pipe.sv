// Reset distribution stage, one edge in both directions
module pbf_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= rst_n;
  end

  // Scan capture must not be reset from the pin
  assign rst_n_out = stage | test_mode;

endmodule
