// Response crossbar at the spine centre: one round-robin arbiter per engine.
// Each bank offers the head of its response queue with a one-hot engine
// select, so an engine's requests are plain wires. The engine's arbiter pops
// one bank in the same cycle and the response is
// muxed into the engine's response register, which writes its ROB. The ROB
// never refuses, so there are no credits on this side.
module pbf_response_xbar
  import pbf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Bank response queue heads
  input  logic [BANKS-1:0]                      bank_rsp_valid,
  input  logic [BANKS-1:0][ENGINES-1:0]         bank_rsp_engine_select,
  input  logic [BANKS-1:0][RSP_PAYLOAD_W-1:0]   bank_rsp_payload,
  output logic [BANKS-1:0]                      bank_rsp_pop,

  // ROB writes, one per engine
  output logic [ENGINES-1:0]                    rob_wr_valid,
  output logic [ENGINES-1:0][RSP_PAYLOAD_W-1:0] rob_wr_payload
);

  logic [ENGINES-1:0][BANKS-1:0] grant;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [BANKS-1:0] request;
    logic [RSP_PAYLOAD_W-1:0] payload_mux;

    // Banks whose head is for this engine
    // The select is zero while the queue is empty, so it needs no valid.
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign request[b] = bank_rsp_engine_select[b][e];
    end

    pbf_arbiter #(
      .WIDTH(BANKS)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (rst_n),
      .request(request),
      .grant  (grant[e])
    );

    // Payload mux
    always_comb begin
      payload_mux = '0;
      for (int b = 0; b < BANKS; b++) begin
        payload_mux |= bank_rsp_payload[b] & {RSP_PAYLOAD_W{grant[e][b]}};
      end
    end

    // Response register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rob_wr_valid[e] <= 1'b0;
      end else begin
        rob_wr_valid[e] <= grant[e] != '0;
      end
    end

    always_ff @(posedge clk) begin
      rob_wr_payload[e] <= payload_mux;
    end
  end

  // Pops back to the banks
  always_comb begin
    bank_rsp_pop = '0;
    for (int e = 0; e < ENGINES; e++) begin
      bank_rsp_pop |= grant[e];
    end
  end

  // One pop at most per bank, and a select only with a valid head
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    logic [ENGINES-1:0] popped_by;

    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
      assign popped_by[e] = grant[e][b];
    end

    single_pop: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (popped_by & (popped_by - ENGINES'(1))) == '0);
    select_onehot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (bank_rsp_engine_select[b] & (bank_rsp_engine_select[b] - ENGINES'(1))) == '0);
    select_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bank_rsp_valid[b] == (bank_rsp_engine_select[b] != '0));
  end

endmodule
