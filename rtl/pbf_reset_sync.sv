// Reset synchronizer for assertion and release, without asynchronous clear
module pbf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // The reset port is sampled like any asynchronous input, so the level that
  // leaves here changes only at a clock edge, in both directions.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Scan capture must not be reset from the pin
  assign rst_n_out = stage2 | test_mode;

endmodule
