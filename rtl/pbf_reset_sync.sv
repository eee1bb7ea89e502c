// Reset synchronizer: asynchronous assertion, deassertion on the second edge
module pbf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan capture must not be reset from the pin, so test mode holds the
  // distributed level inactive. The raw reset then reaches only clear pins.
  assign rst_n_out = stage2 | test_mode;

endmodule
