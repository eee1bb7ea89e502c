// Atomic unit of the bank. The old word is the read register or, for a command
// right behind a read-modify-write to the same word, the result register. The
// new word goes back into the result register, which closes a one-cycle loop.
// Every operation select arrives decoded from a register, so the loop holds only
// the forward mux, the adder or comparator and the one-hot result mux.
module pbf_alu
  import pbf_pkg::*;
(
  // Old word
  input  logic              forward,
  input  logic [DATA_W-1:0] read_word,
  input  logic [DATA_W-1:0] result_word,

  // Operation, decoded
  input  logic [DATA_W-1:0] operand,
  input  logic [BE_W-1:0]   be,
  input  logic              do_add,
  input  logic              do_swap,
  input  logic              do_cas,
  input  logic              do_minmax,
  input  logic              do_merge,
  input  logic              cas_high,
  input  logic              minmax_max,
  input  logic              minmax_signed,

  // Results
  output logic [DATA_W-1:0] old_word,
  output logic [DATA_W-1:0] new_word,
  output logic              cas_fail
);

  localparam int unsigned HALF_W = DATA_W / 2;

  logic [DATA_W-1:0] word;
  logic [DATA_W-1:0] sum;
  logic              low_equal;
  logic              high_equal;
  logic              cas_equal;
  logic [DATA_W-1:0] cas_word;
  logic              lower_less;
  logic              word_less;
  logic [DATA_W-1:0] minmax_word;
  logic [DATA_W-1:0] merge_word;

  // Forward mux
  assign word = forward ? result_word : read_word;
  assign old_word = word;

  // Fetch and add
  assign sum = word + operand;

  // Compare and swap on one half
  assign low_equal = word[HALF_W-1:0] == operand[DATA_W-1:HALF_W];
  assign high_equal = word[DATA_W-1:HALF_W] == operand[DATA_W-1:HALF_W];
  assign cas_equal = cas_high ? high_equal : low_equal;
  assign cas_word[DATA_W-1:HALF_W] = cas_high && cas_equal ? operand[HALF_W-1:0] : word[DATA_W-1:HALF_W];
  assign cas_word[HALF_W-1:0] = !cas_high && cas_equal ? operand[HALF_W-1:0] : word[HALF_W-1:0];
  assign cas_fail = do_cas && !cas_equal;

  // Minimum and maximum
  // The sign bits are compared apart so that one unsigned comparator serves both kinds.
  assign lower_less = word[DATA_W-2:0] < operand[DATA_W-2:0];
  assign word_less = word[DATA_W-1] != operand[DATA_W-1] ? (minmax_signed ? word[DATA_W-1] : operand[DATA_W-1]) : lower_less;
  assign minmax_word = word_less != minmax_max ? word : operand;

  // Byte merge
  for (genvar index = 0; index < BE_W; index++) begin : g_byte
    assign merge_word[8*index +: 8] = be[index] ? operand[8*index +: 8] : word[8*index +: 8];
  end

  // Result mux
  assign new_word = ({DATA_W{do_add}} & sum)
                  | ({DATA_W{do_swap}} & operand)
                  | ({DATA_W{do_cas}} & cas_word)
                  | ({DATA_W{do_minmax}} & minmax_word)
                  | ({DATA_W{do_merge}} & merge_word);

endmodule
