// Request crossbar at the spine centre, with one round-robin arbiter per bank.
// Each source sends a one-hot bank select, so a bank's requests are plain
// wires. The bank's arbiter grants one of them while the bank holds a credit,
// and the grant is that source's src_ready in the same cycle. The granted
// command is muxed into the bank's request register. Credits count free
// bank-queue entries and come back as pulses from the slice.
module pbf_request_xbar
  import pbf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Sources, one per engine
  input  logic [ENGINES-1:0]                    src_valid,
  input  logic [ENGINES-1:0][BANKS-1:0]         src_bank_select,
  input  logic [ENGINES-1:0][REQ_PAYLOAD_W-1:0] src_payload,
  output logic [ENGINES-1:0]                    src_ready,

  // Banks
  output logic [BANKS-1:0]                      bank_req_valid,
  output logic [BANKS-1:0][BANK_W-1:0]          bank_req_engine,
  output logic [BANKS-1:0][REQ_PAYLOAD_W-1:0]   bank_req_payload,
  input  logic [BANKS-1:0]                      bank_credit
);

  // Credit count, 0 to BANK_QUEUE_DEPTH
  localparam int unsigned CREDIT_W = 3;

  logic [BANKS-1:0][ENGINES-1:0] grant;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ENGINES-1:0] request;
    logic [CREDIT_W-1:0] credits;
    logic [CREDIT_W-1:0] credits_next;
    logic credit_available;
    logic granted;
    logic [BANK_W-1:0] engine_mux;
    logic [REQ_PAYLOAD_W-1:0] payload_mux;

    // Sources aimed at this bank
    // The select is zero while its source is idle, so it needs no valid.
    for (genvar s = 0; s < ENGINES; s++) begin : g_source
      assign request[s] = src_bank_select[s][b];
    end

    // Arbiter
    pbf_arbiter #(
      .WIDTH(ENGINES)
    ) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (credit_available & rst_n),
      .request(request),
      .grant  (grant[b])
    );

    assign granted = grant[b] != '0;

    // Credit counter
    // The availability flag is registered beside the count to keep the zero
    // test off the grant path. A returned credit counts in at the edge after
    // its pulse and can be granted in the next cycle, so the loop is four
    // cycles and four credits keep a bank busy every cycle.
    assign credits_next = credits + CREDIT_W'(bank_credit[b]) - CREDIT_W'(granted);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDIT_W'(BANK_QUEUE_DEPTH);
        credit_available <= 1'b1;
      end else begin
        credits <= credits_next;
        credit_available <= credits_next != '0;
      end
    end

    // Payload mux
    always_comb begin
      engine_mux = '0;
      payload_mux = '0;
      for (int s = 0; s < ENGINES; s++) begin
        engine_mux |= BANK_W'(s) & {BANK_W{grant[b][s]}};
        payload_mux |= src_payload[s] & {REQ_PAYLOAD_W{grant[b][s]}};
      end
    end

    // Request register
    // The payload loads every cycle and is zero when nothing is granted.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_req_valid[b] <= 1'b0;
      end else begin
        bank_req_valid[b] <= granted;
      end
    end

    always_ff @(posedge clk) begin
      bank_req_engine[b] <= engine_mux;
      bank_req_payload[b] <= payload_mux;
    end

    // Credit checks
    credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= CREDIT_W'(BANK_QUEUE_DEPTH));
    credit_return: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bank_credit[b] && credits == CREDIT_W'(BANK_QUEUE_DEPTH)));
    credit_flag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_available == (credits != '0));
  end

  // Grants back to the sources
  always_comb begin
    src_ready = '0;
    for (int b = 0; b < BANKS; b++) begin
      src_ready |= grant[b];
    end
  end

  // One grant at most per source, and a select only with a valid command
  for (genvar s = 0; s < ENGINES; s++) begin : g_source_check
    logic [BANKS-1:0] granted_by;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign granted_by[b] = grant[b][s];
    end

    single_grant: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (granted_by & (granted_by - BANKS'(1))) == '0);
    select_onehot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (src_bank_select[s] & (src_bank_select[s] - BANKS'(1))) == '0);
    select_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) src_valid[s] == (src_bank_select[s] != '0));
  end

endmodule
