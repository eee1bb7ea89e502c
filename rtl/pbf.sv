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
  output logic                  ring_in_ready,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,
  input  logic                  ring_out_ready,

  // Test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset roots and distribution
  logic [BANKS-1:0] slice_core_rst_n;
  logic [BANKS-1:0] slice_ring_rst_n;
  logic top_core_rst_n;

  pbf_reset_tree u_reset_tree (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .slice_core_rst_n(slice_core_rst_n),
    .slice_ring_rst_n(slice_ring_rst_n),
    .top_core_rst_n  (top_core_rst_n)
  );

  // Engine ports gathered by engine number
  logic [ENGINES-1:0]               eng_req_valid;
  logic [ENGINES-1:0]               eng_req_ready;
  logic [ENGINES-1:0][OPCODE_W-1:0] eng_req_opcode;
  logic [ENGINES-1:0][ADDR_W-1:0]   eng_req_addr;
  logic [ENGINES-1:0][DATA_W-1:0]   eng_req_data;
  logic [ENGINES-1:0][BE_W-1:0]     eng_req_be;
  logic [ENGINES-1:0][TAG_W-1:0]    eng_req_tag;
  logic [ENGINES-1:0]               eng_rsp_valid;
  logic [ENGINES-1:0]               eng_rsp_ready;
  logic [ENGINES-1:0][DATA_W-1:0]   eng_rsp_data;
  logic [ENGINES-1:0][TAG_W-1:0]    eng_rsp_tag;
  logic [ENGINES-1:0][STATUS_W-1:0] eng_rsp_status;

  assign eng_req_valid[0] = eng0_req_valid;
  assign eng_req_opcode[0] = eng0_req_opcode;
  assign eng_req_addr[0] = eng0_req_addr;
  assign eng_req_data[0] = eng0_req_data;
  assign eng_req_be[0] = eng0_req_be;
  assign eng_req_tag[0] = eng0_req_tag;
  assign eng_rsp_ready[0] = eng0_rsp_ready;
  assign eng0_req_ready = eng_req_ready[0];
  assign eng0_rsp_valid = eng_rsp_valid[0];
  assign eng0_rsp_data = eng_rsp_data[0];
  assign eng0_rsp_tag = eng_rsp_tag[0];
  assign eng0_rsp_status = eng_rsp_status[0];

  assign eng_req_valid[1] = eng1_req_valid;
  assign eng_req_opcode[1] = eng1_req_opcode;
  assign eng_req_addr[1] = eng1_req_addr;
  assign eng_req_data[1] = eng1_req_data;
  assign eng_req_be[1] = eng1_req_be;
  assign eng_req_tag[1] = eng1_req_tag;
  assign eng_rsp_ready[1] = eng1_rsp_ready;
  assign eng1_req_ready = eng_req_ready[1];
  assign eng1_rsp_valid = eng_rsp_valid[1];
  assign eng1_rsp_data = eng_rsp_data[1];
  assign eng1_rsp_tag = eng_rsp_tag[1];
  assign eng1_rsp_status = eng_rsp_status[1];

  assign eng_req_valid[2] = eng2_req_valid;
  assign eng_req_opcode[2] = eng2_req_opcode;
  assign eng_req_addr[2] = eng2_req_addr;
  assign eng_req_data[2] = eng2_req_data;
  assign eng_req_be[2] = eng2_req_be;
  assign eng_req_tag[2] = eng2_req_tag;
  assign eng_rsp_ready[2] = eng2_rsp_ready;
  assign eng2_req_ready = eng_req_ready[2];
  assign eng2_rsp_valid = eng_rsp_valid[2];
  assign eng2_rsp_data = eng_rsp_data[2];
  assign eng2_rsp_tag = eng_rsp_tag[2];
  assign eng2_rsp_status = eng_rsp_status[2];

  assign eng_req_valid[3] = eng3_req_valid;
  assign eng_req_opcode[3] = eng3_req_opcode;
  assign eng_req_addr[3] = eng3_req_addr;
  assign eng_req_data[3] = eng3_req_data;
  assign eng_req_be[3] = eng3_req_be;
  assign eng_req_tag[3] = eng3_req_tag;
  assign eng_rsp_ready[3] = eng3_rsp_ready;
  assign eng3_req_ready = eng_req_ready[3];
  assign eng3_rsp_valid = eng_rsp_valid[3];
  assign eng3_rsp_data = eng_rsp_data[3];
  assign eng3_rsp_tag = eng_rsp_tag[3];
  assign eng3_rsp_status = eng_rsp_status[3];

  assign eng_req_valid[4] = eng4_req_valid;
  assign eng_req_opcode[4] = eng4_req_opcode;
  assign eng_req_addr[4] = eng4_req_addr;
  assign eng_req_data[4] = eng4_req_data;
  assign eng_req_be[4] = eng4_req_be;
  assign eng_req_tag[4] = eng4_req_tag;
  assign eng_rsp_ready[4] = eng4_rsp_ready;
  assign eng4_req_ready = eng_req_ready[4];
  assign eng4_rsp_valid = eng_rsp_valid[4];
  assign eng4_rsp_data = eng_rsp_data[4];
  assign eng4_rsp_tag = eng_rsp_tag[4];
  assign eng4_rsp_status = eng_rsp_status[4];

  assign eng_req_valid[5] = eng5_req_valid;
  assign eng_req_opcode[5] = eng5_req_opcode;
  assign eng_req_addr[5] = eng5_req_addr;
  assign eng_req_data[5] = eng5_req_data;
  assign eng_req_be[5] = eng5_req_be;
  assign eng_req_tag[5] = eng5_req_tag;
  assign eng_rsp_ready[5] = eng5_rsp_ready;
  assign eng5_req_ready = eng_req_ready[5];
  assign eng5_rsp_valid = eng_rsp_valid[5];
  assign eng5_rsp_data = eng_rsp_data[5];
  assign eng5_rsp_tag = eng_rsp_tag[5];
  assign eng5_rsp_status = eng_rsp_status[5];

  assign eng_req_valid[6] = eng6_req_valid;
  assign eng_req_opcode[6] = eng6_req_opcode;
  assign eng_req_addr[6] = eng6_req_addr;
  assign eng_req_data[6] = eng6_req_data;
  assign eng_req_be[6] = eng6_req_be;
  assign eng_req_tag[6] = eng6_req_tag;
  assign eng_rsp_ready[6] = eng6_rsp_ready;
  assign eng6_req_ready = eng_req_ready[6];
  assign eng6_rsp_valid = eng_rsp_valid[6];
  assign eng6_rsp_data = eng_rsp_data[6];
  assign eng6_rsp_tag = eng_rsp_tag[6];
  assign eng6_rsp_status = eng_rsp_status[6];

  assign eng_req_valid[7] = eng7_req_valid;
  assign eng_req_opcode[7] = eng7_req_opcode;
  assign eng_req_addr[7] = eng7_req_addr;
  assign eng_req_data[7] = eng7_req_data;
  assign eng_req_be[7] = eng7_req_be;
  assign eng_req_tag[7] = eng7_req_tag;
  assign eng_rsp_ready[7] = eng7_rsp_ready;
  assign eng7_req_ready = eng_req_ready[7];
  assign eng7_rsp_valid = eng_rsp_valid[7];
  assign eng7_rsp_data = eng_rsp_data[7];
  assign eng7_rsp_tag = eng_rsp_tag[7];
  assign eng7_rsp_status = eng_rsp_status[7];

  // Crossbar wires, indexed by slice
  logic [ENGINES-1:0]                    src_valid;
  logic [ENGINES-1:0][BANKS-1:0]         src_bank_select;
  logic [ENGINES-1:0][REQ_PAYLOAD_W-1:0] src_payload;
  logic [ENGINES-1:0]                    src_ready;
  logic [BANKS-1:0]                      bank_req_valid;
  logic [BANKS-1:0][BANK_W-1:0]          bank_req_engine;
  logic [BANKS-1:0][REQ_PAYLOAD_W-1:0]   bank_req_payload;
  logic [BANKS-1:0]                      bank_credit;
  logic [BANKS-1:0]                      bank_rsp_valid;
  logic [BANKS-1:0][ENGINES-1:0]         bank_rsp_engine_select;
  logic [BANKS-1:0][RSP_PAYLOAD_W-1:0]   bank_rsp_payload;
  logic [BANKS-1:0]                      bank_rsp_pop;
  logic [ENGINES-1:0]                    rob_wr_valid;
  logic [ENGINES-1:0][RSP_PAYLOAD_W-1:0] rob_wr_payload;

  // Crossbars
  pbf_request_xbar u_request_xbar (
    .clk             (core_clk),
    .rst_n           (top_core_rst_n),
    .src_valid       (src_valid),
    .src_bank_select (src_bank_select),
    .src_payload     (src_payload),
    .src_ready       (src_ready),
    .bank_req_valid  (bank_req_valid),
    .bank_req_engine (bank_req_engine),
    .bank_req_payload(bank_req_payload),
    .bank_credit     (bank_credit)
  );

  pbf_response_xbar u_response_xbar (
    .clk             (core_clk),
    .rst_n           (top_core_rst_n),
    .bank_rsp_valid  (bank_rsp_valid),
    .bank_rsp_engine_select(bank_rsp_engine_select),
    .bank_rsp_payload(bank_rsp_payload),
    .bank_rsp_pop    (bank_rsp_pop),
    .rob_wr_valid    (rob_wr_valid),
    .rob_wr_payload  (rob_wr_payload)
  );

  // Ring and ring scan links, indexed by position along the ring
  logic [BANKS:0]             ring_valid;
  logic [BANKS:0][RING_W-1:0] ring_data;
  logic [BANKS:0]             ring_ready;
  logic [BANKS:0]             ring_scan;

  assign ring_valid[0] = ring_in_valid;
  assign ring_data[0] = ring_in_data;
  assign ring_in_ready = ring_ready[0];
  assign ring_scan[0] = scan_in[SCAN_CHAINS-1];

  assign ring_out_valid = ring_valid[BANKS];
  assign ring_out_data = ring_data[BANKS];
  assign ring_ready[BANKS] = ring_out_ready;
  assign scan_out[SCAN_CHAINS-1] = ring_scan[BANKS];

  // The top's own chain is stitched in the layout.
  assign scan_out[ENGINES] = 1'b0;

  // Slices
  for (genvar s = 0; s < BANKS; s++) begin : g_slice
    // The ring runs west to east along the north row and back along the south row.
    localparam int unsigned POSITION = (s < BANKS / 2) ? s : BANKS + BANKS / 2 - 1 - s;

    pbf_slice u_slice (
      .core_clk        (core_clk),
      .core_rst_n      (slice_core_rst_n[s]),
      .ring_clk        (ring_clk),
      .ring_rst_n      (slice_ring_rst_n[s]),
      .slice_id        (BANK_W'(s)),
      .eng_req_valid   (eng_req_valid[s]),
      .eng_req_ready   (eng_req_ready[s]),
      .eng_req_opcode  (eng_req_opcode[s]),
      .eng_req_addr    (eng_req_addr[s]),
      .eng_req_data    (eng_req_data[s]),
      .eng_req_be      (eng_req_be[s]),
      .eng_req_tag     (eng_req_tag[s]),
      .eng_rsp_valid   (eng_rsp_valid[s]),
      .eng_rsp_ready   (eng_rsp_ready[s]),
      .eng_rsp_data    (eng_rsp_data[s]),
      .eng_rsp_tag     (eng_rsp_tag[s]),
      .eng_rsp_status  (eng_rsp_status[s]),
      .src_valid       (src_valid[s]),
      .src_bank_select (src_bank_select[s]),
      .src_payload     (src_payload[s]),
      .src_ready       (src_ready[s]),
      .bank_req_valid  (bank_req_valid[s]),
      .bank_req_engine (bank_req_engine[s]),
      .bank_req_payload(bank_req_payload[s]),
      .bank_credit     (bank_credit[s]),
      .bank_rsp_valid  (bank_rsp_valid[s]),
      .bank_rsp_engine_select(bank_rsp_engine_select[s]),
      .bank_rsp_payload(bank_rsp_payload[s]),
      .bank_rsp_pop    (bank_rsp_pop[s]),
      .rob_wr_valid    (rob_wr_valid[s]),
      .rob_wr_payload  (rob_wr_payload[s]),
      .ring_in_valid   (ring_valid[POSITION]),
      .ring_in_data    (ring_data[POSITION]),
      .ring_in_ready   (ring_ready[POSITION]),
      .ring_out_valid  (ring_valid[POSITION+1]),
      .ring_out_data   (ring_data[POSITION+1]),
      .ring_out_ready  (ring_ready[POSITION+1]),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         ({ring_scan[POSITION], scan_in[s]}),
      .scan_out        ({ring_scan[POSITION+1], scan_out[s]})
    );
  end

  // Pass-through, two stages placed at a third and two thirds of the spine
  logic [PT_DATA_W-1:0] pt_mid_data;
  logic [PT_CTRL_W-1:0] pt_mid_ctrl;

  pbf_pt_stage u_pt_stage1 (
    .clk     (core_clk),
    .in_data (pt_in_data),
    .in_ctrl (pt_in_ctrl),
    .out_data(pt_mid_data),
    .out_ctrl(pt_mid_ctrl)
  );

  pbf_pt_stage u_pt_stage2 (
    .clk     (core_clk),
    .in_data (pt_mid_data),
    .in_ctrl (pt_mid_ctrl),
    .out_data(pt_out_data),
    .out_ctrl(pt_out_ctrl)
  );

endmodule
