// Reorder buffer of the engine attached to this slice. Entries are allocated in
// issue order when the port takes a command, which stores the tag, and are
// filled out of order by the ROB write from the response crossbar. The head
// moves into the response output register once it is filled, so responses
// leave in issue order. The ingress keeps the count of busy entries.
module pbf_rob
  import pbf_pkg::*;
#(
  parameter int unsigned ROB_DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Allocation
  input  logic                     allocate,
  input  logic [TAG_W-1:0]         alloc_tag,
  output logic [ROB_INDEX_W-1:0]   alloc_index,

  // ROB write
  input  logic                     rob_wr_valid,
  input  logic [RSP_PAYLOAD_W-1:0] rob_wr_payload,

  // Engine response
  output logic                     eng_rsp_valid,
  input  logic                     eng_rsp_ready,
  output logic [DATA_W-1:0]        eng_rsp_data,
  output logic [TAG_W-1:0]         eng_rsp_tag,
  output logic [STATUS_W-1:0]      eng_rsp_status,
  output logic                     response_taken
);

  localparam int unsigned RESULT_W = STATUS_W + DATA_W;
  localparam int unsigned POINTER_W = $clog2(ROB_DEPTH);
  localparam logic [POINTER_W-1:0] LAST_INDEX = POINTER_W'(ROB_DEPTH - 1);

  rsp_payload_t write;
  logic [ROB_DEPTH-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic head_filled;
  logic [TAG_W-1:0] head_tag;
  logic [RESULT_W-1:0] head_result;
  logic [ROB_DEPTH-1:0] filled;
  logic [TAG_W-1:0] entry_tag [ROB_DEPTH];
  logic [RESULT_W-1:0] entry_result [ROB_DEPTH];
  logic head_move;
  logic rsp_valid_q;

  assign write = rob_wr_payload;
  assign alloc_index = ROB_INDEX_W'(tail);

  // Entry storage
  // Each entry has its own clock gate for the tag and one for the result, so
  // no storage flop needs a hold mux.
  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_entry
    logic tag_clk;
    logic result_clk;
    logic [TAG_W-1:0] tag;
    logic [RESULT_W-1:0] result;

    pbf_clock_gate u_tag_gate (
      .clk      (clk),
      .enable   (allocate & (tail == POINTER_W'(i))),
      .scan_en  (scan_en),
      .gated_clk(tag_clk)
    );

    pbf_clock_gate u_result_gate (
      .clk      (clk),
      .enable   (rob_wr_valid & (write.rob_index == ROB_INDEX_W'(i))),
      .scan_en  (scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= alloc_tag;
    end

    always_ff @(posedge result_clk) begin
      result <= {write.status, write.data};
    end

    assign entry_tag[i] = tag;
    assign entry_result[i] = result;
  end

  // Head entry
  // The head pointer is one-hot, so reading the head is an AND-OR and the
  // pointer moves by rotation.
  always_comb begin
    head_filled = |(filled & head);
    head_tag = '0;
    head_result = '0;
    for (int i = 0; i < ROB_DEPTH; i++) begin
      head_tag |= entry_tag[i] & {TAG_W{head[i]}};
      head_result |= entry_result[i] & {RESULT_W{head[i]}};
    end
  end

  assign head_move = head_filled & (~rsp_valid_q | eng_rsp_ready);

  // Filled flags

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      for (int i = 0; i < ROB_DEPTH; i++) begin
        if (rob_wr_valid && write.rob_index == ROB_INDEX_W'(i)) begin
          filled[i] <= 1'b1;
        end else if (head_move && head[i]) begin
          filled[i] <= 1'b0;
        end
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= ROB_DEPTH'(1);
      tail <= '0;
    end else begin
      if (head_move) begin
        head <= {head[ROB_DEPTH-2:0], head[ROB_DEPTH-1]};
      end
      if (allocate) begin
        tail <= (tail == LAST_INDEX) ? '0 : tail + 1'b1;
      end
    end
  end

  // Response output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else if (~rsp_valid_q | eng_rsp_ready) begin
      rsp_valid_q <= head_filled;
    end
  end

  // The fields load whenever the register is free, filled or not, which keeps
  // the filled flag off the enable of 74 flops.
  always_ff @(posedge clk) begin
    if (~rsp_valid_q | eng_rsp_ready) begin
      eng_rsp_tag <= head_tag;
      {eng_rsp_status, eng_rsp_data} <= head_result;
    end
  end

  // The reset level gates valid for the first edge of a reset
  assign eng_rsp_valid = rsp_valid_q & rst_n;
  assign response_taken = eng_rsp_valid & eng_rsp_ready;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rob_wr_valid |-> {1'b0, write.rob_index} < (ROB_INDEX_W + 1)'(ROB_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rob_wr_valid |-> !filled[write.rob_index[POINTER_W-1:0]]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot(head));

endmodule
