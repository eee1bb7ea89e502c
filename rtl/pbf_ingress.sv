// Engine ingress. A command taken at the port is written into a two-entry FIFO
// and moves to the crossbar source register on a later edge, where it waits for
// the bank's grant. req_ready is a register computed from the next state, so a
// high ready always has room for one more command even if no grant comes, a
// free ROB entry, and an outstanding count below the limit. The grant arrives
// late, so each register it steers has both next values ready and the grant
// only selects between them.
module pbf_ingress
  import pbf_pkg::*;
#(
  parameter int unsigned ROB_DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Engine request
  input  logic                     eng_req_valid,
  output logic                     eng_req_ready,
  input  logic [OPCODE_W-1:0]      eng_req_opcode,
  input  logic [ADDR_W-1:0]        eng_req_addr,
  input  logic [DATA_W-1:0]        eng_req_data,
  input  logic [BE_W-1:0]          eng_req_be,

  // Reorder buffer
  output logic                     allocate,
  input  logic [ROB_INDEX_W-1:0]   alloc_index,
  input  logic                     response_taken,
  input  logic [ROB_INDEX_W:0]     limit,

  // Crossbar source
  output logic                     src_valid,
  output logic [BANKS-1:0]         src_bank_select,
  output logic [REQ_PAYLOAD_W-1:0] src_payload,
  input  logic                     src_ready
);

  localparam int unsigned FIFO_DEPTH = 2;
  localparam int unsigned ENTRY_W = BANK_W + REQ_PAYLOAD_W;
  localparam int unsigned COUNT_W = ROB_INDEX_W + 1;

  logic [ENTRY_W-1:0] incoming;
  logic [ENTRY_W-1:0] fifo_entry [FIFO_DEPTH];
  logic [ENTRY_W-1:0] fifo_head;
  logic [BANKS-1:0] fifo_head_select;
  logic fifo_write_pointer;
  logic fifo_read_pointer;
  logic [1:0] fifo_count;
  logic [1:0] fifo_count_kept;
  logic fifo_filled;
  logic load_idle;
  logic load_granted;
  logic load_payload;
  logic payload_clk;
  logic ready_q;
  logic [COUNT_W-1:0] outstanding;
  logic [COUNT_W-1:0] outstanding_next;
  logic outstanding_room;

  // Next values without and with the grant
  // They are kept as nets, so that synthesis leaves the grant as the last
  // select in front of each register instead of folding it into the logic.
  (* keep *) logic idle_valid;
  (* keep *) logic granted_valid;
  (* keep *) logic [BANKS-1:0] idle_select;
  (* keep *) logic [BANKS-1:0] granted_select;
  (* keep *) logic idle_read_pointer;
  (* keep *) logic granted_read_pointer;
  (* keep *) logic [1:0] idle_count;
  (* keep *) logic [1:0] granted_count;
  (* keep *) logic idle_ready;
  (* keep *) logic granted_ready;
  req_payload_t payload;

  // Port handshake
  // The reset level gates ready so that nothing is taken from the first edge
  // of a reset, before the synchronous reset has reached ready_q.
  assign eng_req_ready = ready_q & rst_n;
  assign allocate = eng_req_valid & eng_req_ready;

  // Incoming command
  assign payload.opcode = eng_req_opcode;
  assign payload.word = eng_req_addr[ADDR_W-1:BANK_W];
  assign payload.be = eng_req_be;
  assign payload.data = eng_req_data;
  assign payload.rob_index = alloc_index;
  assign incoming = {eng_req_addr[BANK_W-1:0], payload};

  // FIFO storage
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [ENTRY_W-1:0] entry;

    pbf_clock_gate u_gate (
      .clk      (clk),
      .enable   (allocate & (fifo_write_pointer == 1'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign fifo_entry[i] = entry;
  end

  // FIFO head, decoded ahead of the grant
  assign fifo_head = fifo_entry[fifo_read_pointer];
  assign fifo_filled = fifo_count != 2'd0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fifo_head_select[b] = fifo_filled & (fifo_head[ENTRY_W-1:REQ_PAYLOAD_W] == BANK_W'(b));
    end
  end

  // Next state without and with the grant
  // Without a grant the source register moves only while it is empty, and
  // with one it always moves, so a FIFO entry leaves whenever it holds one.
  assign load_idle = fifo_filled & ~src_valid;
  assign load_granted = fifo_filled;
  assign fifo_count_kept = fifo_count + 2'(allocate);

  assign idle_valid = src_valid | fifo_filled;
  assign granted_valid = fifo_filled;
  assign idle_select = src_valid ? src_bank_select : fifo_head_select;
  assign granted_select = fifo_head_select;
  assign idle_read_pointer = fifo_read_pointer ^ load_idle;
  assign granted_read_pointer = fifo_read_pointer ^ load_granted;
  assign idle_count = fifo_count_kept - 2'(load_idle);
  assign granted_count = fifo_count_kept - 2'(load_granted);

  // FIFO pointers, source register and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= 1'b0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer ^ allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read_pointer <= 1'b0;
      fifo_count <= 2'd0;
      src_valid <= 1'b0;
      src_bank_select <= '0;
      ready_q <= 1'b1;
    end else if (src_ready) begin
      fifo_read_pointer <= granted_read_pointer;
      fifo_count <= granted_count;
      src_valid <= granted_valid;
      src_bank_select <= granted_select;
      ready_q <= granted_ready;
    end else begin
      fifo_read_pointer <= idle_read_pointer;
      fifo_count <= idle_count;
      src_valid <= idle_valid;
      src_bank_select <= idle_select;
      ready_q <= idle_ready;
    end
  end

  // Source payload
  // A clock gate takes the load, so the grant drives one gate enable instead
  // of a hold mux on every payload flop.
  assign load_payload = load_idle | (load_granted & src_ready);

  pbf_clock_gate u_payload_gate (
    .clk      (clk),
    .enable   (load_payload),
    .scan_en  (scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    src_payload <= fifo_head[REQ_PAYLOAD_W-1:0];
  end

  // Outstanding commands
  assign outstanding_next = outstanding + COUNT_W'(allocate) - COUNT_W'(response_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // Ready for the next cycle
  // It comes out of reset high, so the first edge after reset can take a command.
  assign outstanding_room = (outstanding_next < limit) & (outstanding_next < COUNT_W'(ROB_DEPTH));
  assign idle_ready = (idle_count < 2'(FIFO_DEPTH)) & outstanding_room;
  assign granted_ready = (granted_count < 2'(FIFO_DEPTH)) & outstanding_room;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) allocate |-> fifo_count < 2'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) allocate |-> outstanding < COUNT_W'(ROB_DEPTH));
  ready_with_grant: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) src_ready |-> src_valid);
  select_onehot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (src_bank_select & (src_bank_select - BANKS'(1))) == '0);
  select_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) src_valid == (src_bank_select != '0));

endmodule
