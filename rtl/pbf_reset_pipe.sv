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

  // Scan capture must not be reset from the pin, so test mode holds the
  // distributed level inactive. The raw reset then reaches only clear pins.
  assign rst_n_out = stage | test_mode;

endmodule
