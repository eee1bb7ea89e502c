// Reset roots: one synchronizer per domain, then one distribution register per
// slice, which registers the level once more, and two for the top's crossbars,
// so that every flop of a domain sees its reset level change on the same edge.
// None of these flops has an asynchronous clear, so assertion is timed like
// release, and test_mode holds the levels inactive.
module pbf_reset_tree
  import pbf_pkg::*;
(
  input  logic               core_clk,
  input  logic               ring_clk,
  input  logic               core_rst_n,
  input  logic               ring_rst_n,
  input  logic               test_mode,
  output logic [BANKS-1:0]   slice_core_rst_n,
  output logic [BANKS-1:0]   slice_ring_rst_n,
  output logic               top_core_rst_n
);

  logic core_synced_n;
  logic ring_synced_n;

  // Synchronizers
  pbf_reset_sync u_core_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_synced_n)
  );

  pbf_reset_sync u_ring_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_synced_n)
  );

  // Distribution to the slices
  for (genvar s = 0; s < BANKS; s++) begin : g_slice
    pbf_reset_pipe u_core_pipe (
      .clk      (core_clk),
      .rst_n    (core_synced_n),
      .test_mode(test_mode),
      .rst_n_out(slice_core_rst_n[s])
    );

    pbf_reset_pipe u_ring_pipe (
      .clk      (ring_clk),
      .rst_n    (ring_synced_n),
      .test_mode(test_mode),
      .rst_n_out(slice_ring_rst_n[s])
    );
  end

  // Distribution to the crossbars
  logic top_staged_n;

  pbf_reset_pipe u_top_pipe (
    .clk      (core_clk),
    .rst_n    (core_synced_n),
    .test_mode(test_mode),
    .rst_n_out(top_staged_n)
  );

  // Matches the slices' own stage
  pbf_reset_pipe u_top_pipe_second (
    .clk      (core_clk),
    .rst_n    (top_staged_n),
    .test_mode(test_mode),
    .rst_n_out(top_core_rst_n)
  );

endmodule
