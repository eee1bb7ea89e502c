// Ring node of a slice: one register stage on ring_clk that serves a packet
// arriving with hop 0 and ack 0 and decrements the hop of every packet. A
// second register takes the packet that arrives while the next node is not
// ready, and the node's own ready is low only while that register is full, so
// ready comes from registers. LIMIT lives here, and the core registers are read
// from the copy that the core sends over. A clear sets that register's request
// bit to the opposite of the bit last sent, and the core clears where a
// captured bit differs from its own. An access to a core register waits in
// the node until the applied bits show every clear of that register. While
// the core is busy after a reset they follow the request bits, which the core
// takes over as applied, and after it they come from copies whose applied
// bits were loaded after that take-over.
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
  output logic                   ring_in_ready,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,
  input  logic                   ring_out_ready,

  // Copy of the core registers
  input  logic                   core_busy,
  input  logic                   copy_update,
  input  logic [1:0]             core_error_flags,
  input  logic [ADDR_W-1:0]      core_error_address,
  input  logic [31:0]            core_reads,
  input  logic [31:0]            core_writes,
  input  logic [31:0]            core_atomics,
  input  logic [3:0]             core_clear_applied,
  input  logic                   core_applied_valid,

  // To the core, bit 0 ERRORS, 1 READS, 2 WRITES, 3 ATOMICS
  output logic [ROB_INDEX_W:0]   limit_next,
  output logic [3:0]             clear_next,
  output logic                   clear_aligned,
  output logic                   busy_seen,
  input  logic                   core_load
);

  localparam int unsigned LIMIT_W = ROB_INDEX_W + 1;
  localparam logic [LIMIT_W-1:0] LIMIT_RESET = LIMIT_W'(ROB_DEPTH);

  ring_packet_t packet_in;
  ring_packet_t packet_out;
  logic head_valid;
  logic out_free;
  logic move;
  logic stale;
  logic skid_valid;
  logic [RING_W-1:0] skid_data;
  logic access;
  logic limit_in_range;
  logic core_register;
  logic [1:0] core_index;
  logic core_unavailable;
  logic clear_write;
  logic failed;
  logic [RING_DATA_W-1:0] read_value;
  logic [LIMIT_W-1:0] limit;
  logic [3:0] clear_request;
  logic [3:0] clear_sent;
  logic [3:0] applied;
  logic aligned;
  logic copy_seen;
  logic copy_valid;
  logic out_valid;

  // Input and skid register
  assign ring_in_ready = ~skid_valid & rst_n;
  assign head_valid = skid_valid | ring_in_valid & ring_in_ready;
  assign packet_in = skid_valid ? skid_data : ring_in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~move;
    end else begin
      skid_valid <= ring_in_valid & ring_in_ready & ~move;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= ring_in_data;
    end
  end

  assign access = head_valid & (packet_in.hop == '0) & ~packet_in.ack;
  assign limit_in_range = (packet_in.data >= 32'd1) & (packet_in.data <= 32'(ROB_DEPTH));

  // The core registers answer only with a fresh copy, outside a core reset
  assign core_unavailable = core_busy | ~copy_valid | ~aligned;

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
        failed = core_unavailable;
      end
      REG_READS: begin
        read_value = core_reads;
        failed = core_unavailable;
      end
      REG_WRITES: begin
        read_value = core_writes;
        failed = core_unavailable;
      end
      REG_ATOMICS: begin
        read_value = core_atomics;
        failed = core_unavailable;
      end
      default: begin
        failed = 1'b1;
      end
    endcase
  end

  // A read must not return a copy taken before the core applied a clear of
  // that register, and a second clear waits for the first, because a request
  // bit flipped twice would match an old copy again. Outside a core reset the
  // copy catches up within a few ring cycles, as both handshakes repeat.
  assign stale = access & core_register & ~core_unavailable &
                 (applied[core_index] != clear_request[core_index]);

  // Output register
  assign out_free = ~out_valid | ring_out_ready;
  assign move = head_valid & out_free & ~stale;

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
    end else if (out_free) begin
      out_valid <= move;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      ring_out_data <= packet_out;
    end
  end

  // The reset level gates valid on the edge at which it asserts
  assign ring_out_valid = out_valid & rst_n;

  // LIMIT
  always_comb begin
    limit_next = limit;
    if (move && access && packet_in.write && packet_in.address == REG_LIMIT && limit_in_range) begin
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

  // Clear requests
  // Every load reaches the core in order, so the bits last sent are the ones
  // the core holds once it captures them. Writing the opposite of those bits
  // makes all writes before the next load one clear.
  assign core_register = (packet_in.address >= REG_ERRORS) & (packet_in.address <= REG_ATOMICS);
  assign core_index = 2'(packet_in.address - REG_ERRORS);
  assign clear_write = move & access & packet_in.write & core_register & ~core_unavailable;

  always_comb begin
    clear_next = clear_request;
    if (clear_write) begin
      clear_next[core_index] = ~clear_sent[core_index];
    end
  end

  // The first load after a reset goes with aligned low, so that the core
  // takes the reset request bits without clearing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= '0;
      clear_sent <= '0;
      aligned <= 1'b0;
    end else begin
      clear_request <= clear_next;
      if (core_load) begin
        clear_sent <= clear_next;
        aligned <= 1'b1;
      end
    end
  end

  assign clear_aligned = aligned;
  assign busy_seen = core_busy;

  // Applied bits
  // No clear is taken while the core is busy, and the word that ends the
  // core's take-over of the request bits was loaded in that time, so the core
  // ends up applying the request bits that the node holds then. A copy loaded
  // during the take-over may still hold older bits, and two clears would make
  // such a bit match again; copies come in the order loaded, so once one from
  // after the take-over has arrived no older one follows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied <= '0;
    end else if (core_busy) begin
      applied <= clear_request;
    end else if (copy_update && core_applied_valid) begin
      applied <= core_clear_applied;
    end
  end

  // Copy freshness
  // The first copy after a reset may have waited in the handshake through the
  // whole reset, so the node trusts the copy only from the second one on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_seen <= 1'b0;
      copy_valid <= 1'b0;
    end else if (copy_update) begin
      copy_seen <= 1'b1;
      copy_valid <= copy_seen;
    end
  end

  pending_needs_alignment: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) clear_request != clear_sent |-> aligned);
  held_while_stalled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ring_out_valid && !ring_out_ready |=> ring_out_valid && $stable(ring_out_data));

endmodule
