// Slice: bank of eight SRAMs with its queue, lock table and atomic ALU, the
// ingress and reorder buffer of the engine attached here, and one ring node.
module pbf_slice
  import pbf_pkg::*;
#(
  parameter int unsigned ROB_DEPTH = 32
) (
  // Clocks and resets
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic [BANK_W-1:0]        slice_id,

  // Engine request
  input  logic                     eng_req_valid,
  output logic                     eng_req_ready,
  input  logic [OPCODE_W-1:0]      eng_req_opcode,
  input  logic [ADDR_W-1:0]        eng_req_addr,
  input  logic [DATA_W-1:0]        eng_req_data,
  input  logic [BE_W-1:0]          eng_req_be,
  input  logic [TAG_W-1:0]         eng_req_tag,

  // Engine response
  output logic                     eng_rsp_valid,
  input  logic                     eng_rsp_ready,
  output logic [DATA_W-1:0]        eng_rsp_data,
  output logic [TAG_W-1:0]         eng_rsp_tag,
  output logic [STATUS_W-1:0]      eng_rsp_status,

  // Crossbar source
  output logic                     src_valid,
  output logic [BANKS-1:0]         src_bank_select,
  output logic [REQ_PAYLOAD_W-1:0] src_payload,
  input  logic                     src_ready,

  // Bank request
  input  logic                     bank_req_valid,
  input  logic [BANK_W-1:0]        bank_req_engine,
  input  logic [REQ_PAYLOAD_W-1:0] bank_req_payload,
  output logic                     bank_credit,

  // Bank response
  output logic                     bank_rsp_valid,
  output logic [ENGINES-1:0]       bank_rsp_engine_select,
  output logic [RSP_PAYLOAD_W-1:0] bank_rsp_payload,
  input  logic                     bank_rsp_pop,

  // ROB write
  input  logic                     rob_wr_valid,
  input  logic [RSP_PAYLOAD_W-1:0] rob_wr_payload,

  // Ring
  input  logic                     ring_in_valid,
  input  logic [RING_W-1:0]        ring_in_data,
  output logic                     ring_in_ready,
  output logic                     ring_out_valid,
  output logic [RING_W-1:0]        ring_out_data,
  input  logic                     ring_out_ready,

  // Test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);


  localparam int unsigned LIMIT_W = ROB_INDEX_W + 1;
  localparam int unsigned CONTROL_W = 2 + 4 + LIMIT_W;
  localparam int unsigned STATUS_COPY_W = 1 + 4 + 2 + ADDR_W + 3 * 32;

  logic core_reset_n;
  logic ring_reset_n;
  logic ring_reset_synced_n;
  logic ring_reset_core_n;
  logic allocate;
  logic [ROB_INDEX_W-1:0] alloc_index;
  logic response_taken;
  logic done_valid;
  logic [OPCODE_W-1:0] done_opcode;
  logic [STATUS_W-1:0] done_status;
  logic [WORD_W-1:0] done_word;
  logic [LIMIT_W-1:0] ring_limit_next;
  logic [3:0] ring_clear_next;
  logic ring_clear_aligned;
  logic ring_busy_seen;
  logic control_load;
  logic [CONTROL_W-1:0] control_core;
  logic control_update;
  logic [LIMIT_W-1:0] core_limit;
  logic [3:0] core_clear_request;
  logic core_clear_aligned;
  logic core_busy_seen;
  logic status_load;
  logic status_update;
  logic copy_pending;
  logic core_busy;
  logic [1:0] error_flags;
  logic [ADDR_W-1:0] error_address;
  logic [31:0] reads;
  logic [31:0] writes;
  logic [31:0] atomics;
  logic [3:0] clear_applied;
  logic applied_valid;
  logic [STATUS_COPY_W-1:0] status_core;
  logic [STATUS_COPY_W-1:0] status_ring;
  logic [1:0] ring_error_flags;
  logic [ADDR_W-1:0] ring_error_address;
  logic [31:0] ring_reads;
  logic [31:0] ring_writes;
  logic [31:0] ring_atomics;
  logic [3:0] ring_clear_applied;
  logic ring_applied_valid;

  // Resets
  pbf_reset_pipe u_core_reset (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  pbf_reset_pipe u_ring_reset (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  // The ring reset in the core domain resets the core side's handshake
  // toggles, which a core reset only pauses. Both handshakes then go on from
  // the same toggles after a core reset, so no word is loaded in answer to an
  // acknowledge that the reset itself made.
  pbf_sync u_ring_reset_sync (
    .clk(core_clk),
    .d  (ring_reset_n),
    .q  (ring_reset_synced_n)
  );

  assign ring_reset_core_n = ring_reset_synced_n | test_mode;

  // Engine side
  pbf_ingress #(
    .ROB_DEPTH(ROB_DEPTH)
  ) u_ingress (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .eng_req_valid (eng_req_valid),
    .eng_req_ready (eng_req_ready),
    .eng_req_opcode(eng_req_opcode),
    .eng_req_addr  (eng_req_addr),
    .eng_req_data  (eng_req_data),
    .eng_req_be    (eng_req_be),
    .allocate      (allocate),
    .alloc_index   (alloc_index),
    .response_taken(response_taken),
    .limit         (core_limit),
    .src_valid     (src_valid),
    .src_bank_select(src_bank_select),
    .src_payload   (src_payload),
    .src_ready     (src_ready)
  );

  pbf_rob #(
    .ROB_DEPTH(ROB_DEPTH)
  ) u_rob (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .allocate      (allocate),
    .alloc_tag     (eng_req_tag),
    .alloc_index   (alloc_index),
    .rob_wr_valid  (rob_wr_valid),
    .rob_wr_payload(rob_wr_payload),
    .eng_rsp_valid (eng_rsp_valid),
    .eng_rsp_ready (eng_rsp_ready),
    .eng_rsp_data  (eng_rsp_data),
    .eng_rsp_tag   (eng_rsp_tag),
    .eng_rsp_status(eng_rsp_status),
    .response_taken(response_taken)
  );

  // Bank
  pbf_bank u_bank (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .bank_req_valid  (bank_req_valid),
    .bank_req_engine (bank_req_engine),
    .bank_req_payload(bank_req_payload),
    .bank_credit     (bank_credit),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_engine_select(bank_rsp_engine_select),
    .bank_rsp_payload(bank_rsp_payload),
    .bank_rsp_pop    (bank_rsp_pop),
    .done_valid      (done_valid),
    .done_opcode     (done_opcode),
    .done_status     (done_status),
    .done_word       (done_word)
  );

  // Core registers
  pbf_slice_counters u_counters (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .slice_id     (slice_id),
    .done_valid   (done_valid),
    .done_opcode  (done_opcode),
    .done_status  (done_status),
    .done_word    (done_word),
    .clear_valid  (control_update),
    .clear_aligned(core_clear_aligned),
    .busy_seen    (core_busy_seen),
    .clear_request(core_clear_request),
    .copy_load    (status_load),
    .copy_pending (copy_pending),
    .error_flags  (error_flags),
    .error_address(error_address),
    .reads        (reads),
    .writes       (writes),
    .atomics      (atomics),
    .clear_applied(clear_applied),
    .applied_valid(applied_valid)
  );

  // LIMIT and clear requests, ring to core
  pbf_handshake #(
    .WIDTH      (CONTROL_W),
    .RESET_DATA (1'b1),
    .RESET_VALUE(CONTROL_W'(ROB_DEPTH))
  ) u_control_handshake (
    .scan_en   (scan_en),
    .src_clk   (ring_clk),
    .src_rst_n (ring_reset_n),
    .src_active(ring_reset_n),
    .src_data  ({ring_busy_seen, ring_clear_aligned, ring_clear_next, ring_limit_next}),
    .src_load  (control_load),
    .dst_clk   (core_clk),
    .dst_rst_n (ring_reset_core_n),
    .dst_active(core_reset_n),
    .dst_data  (control_core),
    .dst_update(control_update)
  );

  assign {core_busy_seen, core_clear_aligned, core_clear_request, core_limit} = control_core;

  // Counters and flags, core to ring
  assign status_core = {applied_valid, clear_applied, error_flags, error_address, reads, writes, atomics};

  pbf_handshake #(
    .WIDTH(STATUS_COPY_W)
  ) u_status_handshake (
    .scan_en   (scan_en),
    .src_clk   (core_clk),
    .src_rst_n (ring_reset_core_n),
    .src_active(core_reset_n),
    .src_data  (status_core),
    .src_load  (status_load),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_reset_n),
    .dst_active(ring_reset_n),
    .dst_data  (status_ring),
    .dst_update(status_update)
  );

  assign {ring_applied_valid, ring_clear_applied, ring_error_flags, ring_error_address, ring_reads, ring_writes, ring_atomics} = status_ring;

  pbf_sync u_core_busy_sync (
    .clk(ring_clk),
    .d  (copy_pending),
    .q  (core_busy)
  );

  // Ring node
  pbf_ring_node #(
    .ROB_DEPTH(ROB_DEPTH)
  ) u_ring_node (
    .clk               (ring_clk),
    .rst_n             (ring_reset_n),
    .slice_id          (slice_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_in_ready     (ring_in_ready),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_ready    (ring_out_ready),
    .core_busy         (core_busy),
    .copy_update       (status_update),
    .core_error_flags  (ring_error_flags),
    .core_error_address(ring_error_address),
    .core_reads        (ring_reads),
    .core_writes       (ring_writes),
    .core_atomics      (ring_atomics),
    .core_clear_applied(ring_clear_applied),
    .core_applied_valid(ring_applied_valid),
    .limit_next        (ring_limit_next),
    .clear_next        (ring_clear_next),
    .clear_aligned     (ring_clear_aligned),
    .busy_seen         (ring_busy_seen),
    .core_load         (control_load)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
