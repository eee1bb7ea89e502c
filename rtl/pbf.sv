// Top of the packet-buffer memory fabric: eight slices, the request and
// response crossbars, the pass-through pipeline and the reset roots.
module pbf
  import pbf_pkg::*;
(
  // Clocks and resets
  input  logic                  core_clk,
  input  logic                  ring_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_rst_n,

  // Engine 0
  input  logic                  eng0_req_valid,
  output logic                  eng0_req_ready,
  input  logic [OPCODE_W-1:0]   eng0_req_opcode,
  input  logic [ADDR_W-1:0]     eng0_req_addr,
  input  logic [DATA_W-1:0]     eng0_req_data,
  input  logic [BE_W-1:0]       eng0_req_be,
  input  logic [TAG_W-1:0]      eng0_req_tag,
  output logic                  eng0_rsp_valid,
  input  logic                  eng0_rsp_ready,
  output logic [DATA_W-1:0]     eng0_rsp_data,
  output logic [TAG_W-1:0]      eng0_rsp_tag,
  output logic [STATUS_W-1:0]   eng0_rsp_status,

  // Engine 1
  input  logic                  eng1_req_valid,
  output logic                  eng1_req_ready,
  input  logic [OPCODE_W-1:0]   eng1_req_opcode,
  input  logic [ADDR_W-1:0]     eng1_req_addr,
  input  logic [DATA_W-1:0]     eng1_req_data,
  input  logic [BE_W-1:0]       eng1_req_be,
  input  logic [TAG_W-1:0]      eng1_req_tag,
  output logic                  eng1_rsp_valid,
  input  logic                  eng1_rsp_ready,
  output logic [DATA_W-1:0]     eng1_rsp_data,
  output logic [TAG_W-1:0]      eng1_rsp_tag,
  output logic [STATUS_W-1:0]   eng1_rsp_status,

  // Engine 2
  input  logic                  eng2_req_valid,
  output logic                  eng2_req_ready,
  input  logic [OPCODE_W-1:0]   eng2_req_opcode,
  input  logic [ADDR_W-1:0]     eng2_req_addr,
  input  logic [DATA_W-1:0]     eng2_req_data,
  input  logic [BE_W-1:0]       eng2_req_be,
  input  logic [TAG_W-1:0]      eng2_req_tag,
  output logic                  eng2_rsp_valid,
  input  logic                  eng2_rsp_ready,
  output logic [DATA_W-1:0]     eng2_rsp_data,
  output logic [TAG_W-1:0]      eng2_rsp_tag,
  output logic [STATUS_W-1:0]   eng2_rsp_status,

  // Engine 3
  input  logic                  eng3_req_valid,
  output logic                  eng3_req_ready,
  input  logic [OPCODE_W-1:0]   eng3_req_opcode,
  input  logic [ADDR_W-1:0]     eng3_req_addr,
  input  logic [DATA_W-1:0]     eng3_req_data,
  input  logic [BE_W-1:0]       eng3_req_be,
  input  logic [TAG_W-1:0]      eng3_req_tag,
  output logic                  eng3_rsp_valid,
  input  logic                  eng3_rsp_ready,
  output logic [DATA_W-1:0]     eng3_rsp_data,
  output logic [TAG_W-1:0]      eng3_rsp_tag,
  output logic [STATUS_W-1:0]   eng3_rsp_status,

  // Engine 4
  input  logic                  eng4_req_valid,
  output logic                  eng4_req_ready,
  input  logic [OPCODE_W-1:0]   eng4_req_opcode,
  input  logic [ADDR_W-1:0]     eng4_req_addr,
  input  logic [DATA_W-1:0]     eng4_req_data,
  input  logic [BE_W-1:0]       eng4_req_be,
  input  logic [TAG_W-1:0]      eng4_req_tag,
  output logic                  eng4_rsp_valid,
  input  logic                  eng4_rsp_ready,
  output logic [DATA_W-1:0]     eng4_rsp_data,
  output logic [TAG_W-1:0]      eng4_rsp_tag,
  output logic [STATUS_W-1:0]   eng4_rsp_status,

  // Engine 5
  input  logic                  eng5_req_valid,
  output logic                  eng5_req_ready,
  input  logic [OPCODE_W-1:0]   eng5_req_opcode,
  input  logic [ADDR_W-1:0]     eng5_req_addr,
  input  logic [DATA_W-1:0]     eng5_req_data,
  input  logic [BE_W-1:0]       eng5_req_be,
  input  logic [TAG_W-1:0]      eng5_req_tag,
  output logic                  eng5_rsp_valid,
  input  logic                  eng5_rsp_ready,
  output logic [DATA_W-1:0]     eng5_rsp_data,
  output logic [TAG_W-1:0]      eng5_rsp_tag,
  output logic [STATUS_W-1:0]   eng5_rsp_status,

  // Engine 6
  input  logic                  eng6_req_valid,
  output logic                  eng6_req_ready,
  input  logic [OPCODE_W-1:0]   eng6_req_opcode,
  input  logic [ADDR_W-1:0]     eng6_req_addr,
  input  logic [DATA_W-1:0]     eng6_req_data,
  input  logic [BE_W-1:0]       eng6_req_be,
  input  logic [TAG_W-1:0]      eng6_req_tag,
  output logic                  eng6_rsp_valid,
  input  logic                  eng6_rsp_ready,
  output logic [DATA_W-1:0]     eng6_rsp_data,
  output logic [TAG_W-1:0]      eng6_rsp_tag,
  output logic [STATUS_W-1:0]   eng6_rsp_status,

  // Engine 7
  input  logic                  eng7_req_valid,
  output logic                  eng7_req_ready,
  input  logic [OPCODE_W-1:0]   eng7_req_opcode,
  input  logic [ADDR_W-1:0]     eng7_req_addr,
  input  logic [DATA_W-1:0]     eng7_req_data,
  input  logic [BE_W-1:0]       eng7_req_be,
  input  logic [TAG_W-1:0]      eng7_req_tag,
  output logic                  eng7_rsp_valid,
  input  logic                  eng7_rsp_ready,
  output logic [DATA_W-1:0]     eng7_rsp_data,
  output logic [TAG_W-1:0]      eng7_rsp_tag,
  output logic [STATUS_W-1:0]   eng7_rsp_status,

  // Pass-through
  input  logic [PT_DATA_W-1:0]  pt_in_data,
  input  logic [PT_CTRL_W-1:0]  pt_in_ctrl,
  output logic [PT_DATA_W-1:0]  pt_out_data,
  output logic [PT_CTRL_W-1:0]  pt_out_ctrl,

  // Ring
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,

  // Test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
