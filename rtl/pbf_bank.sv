// Bank pipeline of a slice. Commands wait in the bank queue and issue in order,
// at most one per cycle. A read or full-word write uses the SRAM at issue, and a
// read-modify-write reads at issue and writes its result back three cycles later.
// The two stages behind issue form the lock table: a command that matches one of
// them takes the result register in place of the SRAM word, and a full-word
// write that matches waits for the write-back.
module pbf_bank
  import pbf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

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

  // Completed commands
  output logic                     done_valid,
  output logic [OPCODE_W-1:0]      done_opcode,
  output logic [STATUS_W-1:0]      done_status,
  output logic [WORD_W-1:0]        done_word
);

  // Queue sizes
  // A response entry is reserved at issue and freed by the pop four edges later
  // at the earliest. The pop only reaches the count at its edge, so a bank that
  // issues every cycle holds five reservations.
  localparam int unsigned RESPONSE_QUEUE_DEPTH = 5;
  localparam int unsigned COMMAND_W = BANK_W + 3 + REQ_PAYLOAD_W;

  typedef struct packed {
    logic [BANK_W-1:0] engine;
    logic              error;
    logic              rmw;
    logic              full_write;
    req_payload_t      request;
  } command_t;

  typedef struct packed {
    logic [BANK_W-1:0]      engine;
    logic [ROB_INDEX_W-1:0] rob_index;
    logic [OPCODE_W-1:0]    opcode;
    logic [WORD_W-1:0]      word;
    logic                   error;
    logic                   rmw;
    logic                   response_zero;
    logic [DATA_W-1:0]      operand;
    logic [BE_W-1:0]        be;
    logic                   do_add;
    logic                   do_swap;
    logic                   do_cas;
    logic                   do_minmax;
    logic                   do_merge;
    logic                   cas_high;
    logic                   minmax_max;
    logic                   minmax_signed;
  } read_stage_t;

  typedef struct packed {
    logic                   rmw;
    logic                   write_back;
    logic [BANK_W-1:0]      engine;
    logic [OPCODE_W-1:0]    opcode;
    logic [WORD_W-1:0]      word;
    logic [DATA_W-1:0]      data;
    logic [STATUS_W-1:0]    status;
    logic [ROB_INDEX_W-1:0] rob_index;
  } result_stage_t;

  req_payload_t  request;
  logic          be_full;
  logic          legal;
  command_t      arriving;

  logic          head_valid;
  command_t      head;
  logic          lock_one;
  logic          lock_two;
  logic          slot_taken;
  logic          write_wait;
  logic          response_space;
  logic          issue;

  logic          issue_valid;
  logic          issue_forward_read;
  logic          issue_forward_alu;
  command_t      issued;
  logic          read_valid;
  logic          read_forward;
  read_stage_t   reading;
  logic          result_valid;
  result_stage_t finished;
  logic [DATA_W-1:0] sram_data;
  logic [DATA_W-1:0] read_word;
  logic [DATA_W-1:0] result_word;
  logic [DATA_W-1:0] old_word;
  logic [DATA_W-1:0] new_word;
  logic              cas_fail;
  rsp_payload_t      response;

  // Legality decode
  assign request = req_payload_t'(bank_req_payload);
  assign be_full = request.be == 8'hFF;

  always_comb begin
    case (request.opcode)
      OP_READ, OP_WRITE: legal = 1'b1;
      OP_CAS: legal = request.be == 8'h0F || request.be == 8'hF0;
      OP_FADD, OP_SWAP, OP_UMIN, OP_UMAX, OP_SMIN, OP_SMAX: legal = be_full;
      default: legal = 1'b0;
    endcase
  end

  assign arriving.engine = bank_req_engine;
  assign arriving.error = !legal;
  assign arriving.full_write = request.opcode == OP_WRITE && be_full;
  assign arriving.rmw = legal && request.opcode != OP_READ && !arriving.full_write;
  assign arriving.request = request;

  // Bank queue
  pbf_bank_queue #(
    .WIDTH (COMMAND_W),
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_bank_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (bank_req_valid),
    .push_data  (arriving),
    .pop        (issue),
    .head_valid (head_valid),
    .head_data  (head)
  );

  // Lock table match
  assign lock_one = issue_valid && issued.rmw && issued.request.word == head.request.word;
  assign lock_two = read_valid && reading.rmw && reading.word == head.request.word;

  // Issue
  assign slot_taken = result_valid && finished.rmw;
  assign write_wait = head.full_write && (lock_one || lock_two);
  assign issue = rst_n && head_valid && response_space && (head.error || !slot_taken && !write_wait);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_credit <= 1'b0;
    end else begin
      bank_credit <= issue;
    end
  end

  // Issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_forward_read <= 1'b0;
      issue_forward_alu <= 1'b0;
    end else begin
      issue_valid <= issue;
      issue_forward_read <= issue && lock_two;
      issue_forward_alu <= issue && lock_one;
    end
  end

  always_ff @(posedge clk) begin
    issued <= head;
  end

  // SRAM array
  pbf_sram_array u_sram_array (
    .clk             (clk),
    .rst_n           (rst_n),
    .access_valid    (issue && !head.error),
    .access_write    (head.full_write),
    .access_word     (head.request.word),
    .access_data     (head.request.data),
    .writeback_valid (result_valid && finished.write_back),
    .writeback_word  (finished.word),
    .writeback_data  (result_word),
    .read_data       (sram_data)
  );

  // Read register
  // A command right behind a read-modify-write of its word two cycles earlier
  // read the SRAM before that write-back, so it takes the result register.
  always_ff @(posedge clk) begin
    if (issue_valid && !issued.error && !issued.full_write) begin
      read_word <= issue_forward_read ? result_word : sram_data;
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_forward <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_forward <= issue_forward_alu;
    end
  end

  always_ff @(posedge clk) begin
    reading.engine <= issued.engine;
    reading.rob_index <= issued.request.rob_index;
    reading.opcode <= issued.request.opcode;
    reading.word <= issued.request.word;
    reading.error <= issued.error;
    reading.rmw <= issued.rmw;
    reading.response_zero <= issued.error || issued.request.opcode == OP_WRITE;
    reading.operand <= issued.request.data;
    reading.be <= issued.request.be;
    reading.do_add <= issued.rmw && issued.request.opcode == OP_FADD;
    reading.do_swap <= issued.rmw && issued.request.opcode == OP_SWAP;
    reading.do_cas <= issued.rmw && issued.request.opcode == OP_CAS;
    reading.do_minmax <= issued.rmw && issued.request.opcode inside {OP_UMIN, OP_UMAX, OP_SMIN, OP_SMAX};
    reading.do_merge <= issued.rmw && issued.request.opcode == OP_WRITE;
    reading.cas_high <= issued.request.be[BE_W-1];
    reading.minmax_max <= issued.request.opcode inside {OP_UMAX, OP_SMAX};
    reading.minmax_signed <= issued.request.opcode inside {OP_SMIN, OP_SMAX};
  end

  // ALU
  pbf_alu u_alu (
    .forward       (read_forward),
    .read_word     (read_word),
    .result_word   (result_word),
    .operand       (reading.operand),
    .be            (reading.be),
    .do_add        (reading.do_add),
    .do_swap       (reading.do_swap),
    .do_cas        (reading.do_cas),
    .do_minmax     (reading.do_minmax),
    .do_merge      (reading.do_merge),
    .cas_high      (reading.cas_high),
    .minmax_max    (reading.minmax_max),
    .minmax_signed (reading.minmax_signed),
    .old_word      (old_word),
    .new_word      (new_word),
    .cas_fail      (cas_fail)
  );

  // Result register
  always_ff @(posedge clk) begin
    result_word <= new_word;
  end

  // Result stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    finished.rmw <= reading.rmw;
    finished.write_back <= reading.rmw && !cas_fail;
    finished.engine <= reading.engine;
    finished.opcode <= reading.opcode;
    finished.word <= reading.word;
    finished.data <= reading.response_zero ? '0 : old_word;
    finished.rob_index <= reading.rob_index;
    if (reading.error) begin
      finished.status <= STATUS_ERROR;
    end else if (cas_fail) begin
      finished.status <= STATUS_CAS_FAIL;
    end else begin
      finished.status <= STATUS_OK;
    end
  end

  // Response queue
  assign response.data = finished.data;
  assign response.status = finished.status;
  assign response.rob_index = finished.rob_index;

  pbf_response_queue #(
    .DEPTH (RESPONSE_QUEUE_DEPTH)
  ) u_response_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .reserve            (issue),
    .space              (response_space),
    .push               (result_valid),
    .push_engine        (finished.engine),
    .push_data          (response),
    .pop                (bank_rsp_pop),
    .head_valid         (bank_rsp_valid),
    .head_engine_select (bank_rsp_engine_select),
    .head_data          (bank_rsp_payload)
  );

  // Completion pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_opcode <= finished.opcode;
    done_status <= finished.status;
    done_word <= finished.word;
  end

  // Checks
  no_write_over_lock: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) issue && head.full_write |-> !lock_one && !lock_two);

endmodule
