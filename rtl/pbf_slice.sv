// Slice: bank of eight SRAMs with its queue, lock table and atomic ALU, the
// ingress and reorder buffer of the engine attached here, and one ring node.
module pbf_slice
  import pbf_pkg::*;
#(
  parameter int unsigned ROB_DEPTH = 16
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
  output logic [BANK_W-1:0]        src_bank,
  output logic [REQ_PAYLOAD_W-1:0] src_payload,
  input  logic                     src_ready,

  // Bank request
  input  logic                     bank_req_valid,
  input  logic [BANK_W-1:0]        bank_req_engine,
  input  logic [REQ_PAYLOAD_W-1:0] bank_req_payload,
  output logic                     bank_credit,

  // Bank response
  output logic                     bank_rsp_valid,
  output logic [BANK_W-1:0]        bank_rsp_engine,
  output logic [RSP_PAYLOAD_W-1:0] bank_rsp_payload,
  input  logic                     bank_rsp_pop,

  // ROB write
  input  logic                     rob_wr_valid,
  input  logic [RSP_PAYLOAD_W-1:0] rob_wr_payload,

  // Ring
  input  logic                     ring_in_valid,
  input  logic [RING_W-1:0]        ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_W-1:0]        ring_out_data,

  // Test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

endmodule
