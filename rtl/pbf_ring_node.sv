// Ring node of a slice: one register stage on ring_clk. A packet that arrives
// with hop 0 and ack 0 is served here and leaves with ack set. Every packet
// leaves with its hop decremented. LIMIT lives here, and the core registers are
// read from the copy that the core sends over. Clears and the limit go to the
// core as the next state of LIMIT and of the pending clear mask, so that the
// handshake can carry a write on the edge at which it happens.
module pbf_ring_node
  import pbf_pkg::*;
#(
  parameter int unsigned ROB_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [BANK_W-1:0]      slice_id,

  // Ring
  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,

  // Copy of the core registers
  input  logic                   core_busy,
  input  logic [1:0]             core_error_flags,
  input  logic [ADDR_W-1:0]      core_error_address,
  input  logic [31:0]            core_reads,
  input  logic [31:0]            core_writes,
  input  logic [31:0]            core_atomics,

  // To the core, bit 0 ERRORS, 1 READS, 2 WRITES, 3 ATOMICS
  output logic [ROB_INDEX_W:0]   limit_next,
  output logic [3:0]             clear_next,
  input  logic                   core_load
);

  localparam int unsigned LIMIT_W = ROB_INDEX_W + 1;
  localparam logic [LIMIT_W-1:0] LIMIT_RESET = LIMIT_W'(ROB_DEPTH);

  ring_packet_t packet_in;
  ring_packet_t packet_out;
  logic access;
  logic limit_in_range;
  logic failed;
  logic [RING_DATA_W-1:0] read_value;
  logic [LIMIT_W-1:0] limit;
  logic [3:0] clear_pending;
  logic [3:0] clear_request;
  logic out_valid;

  assign packet_in = ring_in_data;
  assign access = ring_in_valid & (packet_in.hop == '0) & ~packet_in.ack;
  assign limit_in_range = (packet_in.data >= 32'd1) & (packet_in.data <= 32'(ROB_DEPTH));

  // Register read and access errors
  always_comb begin
    read_value = '0;
    failed = 1'b0;
    unique case (packet_in.address)
      REG_IDENTITY: begin
        read_value = {IDENTITY_CODE, 8'(ROB_DEPTH), 5'b0, slice_id};
        failed = packet_in.write;
      end
      REG_LIMIT: begin
        read_value = 32'(limit);
        failed = packet_in.write & ~limit_in_range;
      end
      REG_ERRORS: begin
        read_value = {2'b0, core_error_address, 14'b0, core_error_flags};
        failed = core_busy;
      end
      REG_READS: begin
        read_value = core_reads;
        failed = core_busy;
      end
      REG_WRITES: begin
        read_value = core_writes;
        failed = core_busy;
      end
      REG_ATOMICS: begin
        read_value = core_atomics;
        failed = core_busy;
      end
      default: begin
        failed = 1'b1;
      end
    endcase
  end

  // Outgoing packet
  always_comb begin
    packet_out = packet_in;
    packet_out.hop = packet_in.hop - 1'b1;
    if (access) begin
      packet_out.ack = 1'b1;
      packet_out.error = failed;
      if (!packet_in.write) begin
        packet_out.data = failed ? '0 : read_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= packet_out;
  end

  // The reset level gates valid for the first edge of a reset
  assign ring_out_valid = out_valid & rst_n;

  // LIMIT
  always_comb begin
    limit_next = limit;
    if (access && packet_in.write && packet_in.address == REG_LIMIT && limit_in_range) begin
      limit_next = packet_in.data[LIMIT_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= LIMIT_RESET;
    end else begin
      limit <= limit_next;
    end
  end

  // Clears for the core
  // The handshake takes clear_next when it loads, which empties the pending mask.
  always_comb begin
    clear_request = '0;
    if (access && packet_in.write && !core_busy) begin
      clear_request[0] = packet_in.address == REG_ERRORS;
      clear_request[1] = packet_in.address == REG_READS;
      clear_request[2] = packet_in.address == REG_WRITES;
      clear_request[3] = packet_in.address == REG_ATOMICS;
    end
  end

  assign clear_next = clear_pending | clear_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= '0;
    end else begin
      clear_pending <= core_load ? 4'b0 : clear_next;
    end
  end

endmodule
