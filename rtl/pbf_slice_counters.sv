// Core-side ring registers: READS, WRITES, ATOMICS and the ERRORS flags with
// the address of the first failing command, counted from the bank's completions.
// A register is cleared when its request bit from the ring differs from the one
// applied last. copy_pending tells the ring that its copy predates the last core
// reset, or that the core has not yet taken over the ring's request bits, and
// applied_valid marks a copy whose applied bits come after that take-over.
module pbf_slice_counters
  import pbf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [BANK_W-1:0]   slice_id,

  // Completed commands
  input  logic                done_valid,
  input  logic [OPCODE_W-1:0] done_opcode,
  input  logic [STATUS_W-1:0] done_status,
  input  logic [WORD_W-1:0]   done_word,

  // Clear requests from the ring, bit 0 ERRORS, 1 READS, 2 WRITES, 3 ATOMICS
  input  logic                clear_valid,
  input  logic                clear_aligned,
  input  logic                busy_seen,
  input  logic [3:0]          clear_request,

  // Copy to the ring
  input  logic                copy_load,
  output logic                copy_pending,

  // Registers
  output logic [1:0]          error_flags,
  output logic [ADDR_W-1:0]   error_address,
  output logic [31:0]         reads,
  output logic [31:0]         writes,
  output logic [31:0]         atomics,
  output logic [3:0]          clear_applied,
  output logic                applied_valid
);

  logic adopting;
  logic captured;
  logic [3:0] clear_mask;
  logic clear_errors;
  logic clear_reads;
  logic clear_writes;
  logic clear_atomics;
  logic legal_opcode;
  logic is_error;
  logic count_read;
  logic count_write;
  logic count_atomic;
  logic copy_launched;
  logic copy_acknowledged;
  logic done_q;
  logic [OPCODE_W-1:0] opcode_q;
  logic [STATUS_W-1:0] status_q;
  logic [WORD_W-1:0] word_q;

  // Clear requests
  // After a reset every capture is taken as applied without a clear, up to
  // the second one after the release that was loaded while the ring saw the
  // core busy. The first capture may hold a word that the ring loaded before
  // this reset, even while it saw an earlier one. The second was loaded after
  // the ring saw the first capture's acknowledge, which this core raised after
  // the release while copy_pending had been high since the reset. The ring
  // refuses clears from the time it sees the core busy, so that word holds
  // every clear that the ring accepted before, which the reset has done.
  assign clear_mask = (clear_valid & clear_aligned & ~busy_seen & ~adopting) ? clear_request ^ clear_applied : 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_applied <= '0;
      adopting <= 1'b1;
      captured <= 1'b0;
    end else if (clear_valid) begin
      clear_applied <= clear_request;
      captured <= 1'b1;
      if (busy_seen && captured) begin
        adopting <= 1'b0;
      end
    end
  end

  // The ring takes the applied bits of a copy only when they were loaded
  // after the take-over; until then it knows them as its own request bits.
  assign applied_valid = ~adopting;

  assign clear_errors = clear_mask[0];
  assign clear_reads = clear_mask[1];
  assign clear_writes = clear_mask[2];
  assign clear_atomics = clear_mask[3];

  // Completion register
  // The bank's pulse is registered once here so that the decode stays off
  // the counters' carry chains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    opcode_q <= done_opcode;
    status_q <= done_status;
    word_q <= done_word;
  end

  // Classify the completion, a WRITE never fails
  assign legal_opcode = opcode_q <= OP_SMAX;
  assign is_error = done_q & (status_q == STATUS_ERROR);
  assign count_read = done_q & (opcode_q == OP_READ);
  assign count_write = done_q & (opcode_q == OP_WRITE);
  assign count_atomic = done_q & (opcode_q >= OP_FADD) & legal_opcode & (status_q != STATUS_ERROR);

  // Counters
  // A clear and a completion in one cycle leave the count at one. Clear and
  // count select after the incrementer, which keeps them off its carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads <= '0;
      writes <= '0;
      atomics <= '0;
    end else begin
      if (clear_reads) begin
        reads <= 32'(count_read);
      end else if (count_read) begin
        reads <= reads + 32'd1;
      end
      if (clear_writes) begin
        writes <= 32'(count_write);
      end else if (count_write) begin
        writes <= writes + 32'd1;
      end
      if (clear_atomics) begin
        atomics <= 32'(count_atomic);
      end else if (count_atomic) begin
        atomics <= atomics + 32'd1;
      end
    end
  end

  // Error flags and first failing address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
      error_address <= '0;
    end else if (clear_errors) begin
      error_flags <= {is_error & legal_opcode, is_error & ~legal_opcode};
      error_address <= is_error ? {word_q, slice_id} : '0;
    end else if (is_error) begin
      error_flags <= error_flags | {legal_opcode, ~legal_opcode};
      if (error_flags == 2'b00) begin
        error_address <= {word_q, slice_id};
      end
    end
  end

  // Copy freshness
  // After a reset the ring must not trust its copy until a copy launched
  // after the reset has been acknowledged, which is the second load. The ring
  // also refuses clears until the request bits have been taken over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_launched <= 1'b0;
      copy_acknowledged <= 1'b0;
      copy_pending <= 1'b1;
    end else begin
      if (copy_load) begin
        copy_launched <= 1'b1;
        copy_acknowledged <= copy_launched;
      end
      if (copy_acknowledged && !adopting) begin
        copy_pending <= 1'b0;
      end
    end
  end

endmodule
