// Held-data handshake between two clock domains, repeated without end. The
// source loads its data and flips a request toggle whenever the previous
// transfer has been acknowledged. The destination captures the held data when
// the synchronized toggle differs from its acknowledge, and copies the toggle
// into the acknowledge. Each side's toggle has a reset of its own beside the
// level that stops its loads or captures, so that a side can pause through
// its domain's reset and go on from the same toggle.
module pbf_handshake #(
  parameter int unsigned     WIDTH = 1,
  parameter bit              RESET_DATA = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             scan_en,

  // Source domain
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_active,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_load,

  // Destination domain
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_active,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  logic request;
  logic request_synced;
  logic acknowledge;
  logic acknowledge_synced;
  logic [WIDTH-1:0] held;
  logic held_clk;
  logic capture;
  logic dst_enable;
  logic dst_clk_gated;

  // Source side
  assign src_load = src_rst_n & src_active & (acknowledge_synced == request);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_load) begin
      request <= ~request;
    end
  end

  // The held data has no reset and changes only with the toggle, so a
  // source reset never changes it under a capture.
  pbf_clock_gate u_held_gate (
    .clk      (src_clk),
    .enable   (src_load),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= src_data;
  end

  pbf_sync u_acknowledge_sync (
    .clk(src_clk),
    .d  (acknowledge),
    .q  (acknowledge_synced)
  );

  // Destination side
  pbf_sync u_request_sync (
    .clk(dst_clk),
    .d  (request),
    .q  (request_synced)
  );

  assign capture = dst_rst_n & dst_active & (request_synced != acknowledge);

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= request_synced;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n || !dst_active) begin
      dst_update <= 1'b0;
    end else begin
      dst_update <= capture;
    end
  end

  // Destination register
  // A register with a reset value also needs its clock while in reset.
  assign dst_enable = capture | (RESET_DATA & ~dst_active);

  pbf_clock_gate u_dst_gate (
    .clk      (dst_clk),
    .enable   (dst_enable),
    .scan_en  (scan_en),
    .gated_clk(dst_clk_gated)
  );

  always_ff @(posedge dst_clk_gated) begin
    if (RESET_DATA && !dst_active) begin
      dst_data <= RESET_VALUE;
    end else begin
      dst_data <= held;
    end
  end

endmodule
