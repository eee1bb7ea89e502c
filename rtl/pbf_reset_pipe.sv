// Reset distribution stage: asserts at once, releases one edge later
module pbf_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= rst_n;
    end
  end

  // Tester drives the reset directly
  assign rst_n_out = test_mode ? rst_n : stage;

endmodule
