// Engine ingress. A command taken at the port is written into a two-entry FIFO
// and moves to the crossbar source register on a later edge, where it waits for
// the bank's grant. req_ready is a register computed from the next state, so a
// high ready always has room for one more command even if no grant comes, a
// free ROB entry, and an outstanding count below the limit.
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
  output logic [BANK_W-1:0]        src_bank,
  output logic [REQ_PAYLOAD_W-1:0] src_payload,
  input  logic                     src_ready
);

  localparam int unsigned FIFO_DEPTH = 2;
  localparam int unsigned ENTRY_W = BANK_W + REQ_PAYLOAD_W;
  localparam int unsigned COUNT_W = ROB_INDEX_W + 1;

  logic [ENTRY_W-1:0] incoming;
  logic [ENTRY_W-1:0] fifo_entry [FIFO_DEPTH];
  logic fifo_write_pointer;
  logic fifo_read_pointer;
  logic [1:0] fifo_count;
  logic [1:0] fifo_count_next;
  logic fifo_pop;
  logic src_move;
  logic ready_q;
  logic ready_next;
  logic [COUNT_W-1:0] outstanding;
  logic [COUNT_W-1:0] outstanding_next;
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

  // FIFO pointers
  assign src_move = ~src_valid | src_ready;
  assign fifo_pop = (fifo_count != 2'd0) & src_move;
  assign fifo_count_next = fifo_count + 2'(allocate) - 2'(fifo_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer ^ allocate;
      fifo_read_pointer <= fifo_read_pointer ^ fifo_pop;
      fifo_count <= fifo_count_next;
    end
  end

  // Crossbar source register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_valid <= 1'b0;
    end else if (src_move) begin
      src_valid <= fifo_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      {src_bank, src_payload} <= fifo_entry[fifo_read_pointer];
    end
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
  assign ready_next = (fifo_count_next < 2'(FIFO_DEPTH))
                    & (outstanding_next < limit)
                    & (outstanding_next < COUNT_W'(ROB_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) allocate |-> fifo_count < 2'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) allocate |-> outstanding < COUNT_W'(ROB_DEPTH));

endmodule
