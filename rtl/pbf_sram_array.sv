// SRAM array of one bank: eight macros, one access per cycle. The access is
// either the command issued at this edge (a read or a full-word write) or the
// write-back of a read-modify-write issued three cycles earlier, never both.
// The macro number of a read is registered one-hot at issue and steers the
// 8:1 read mux in the next cycle, which is the only cycle its data is valid.
module pbf_sram_array
  import pbf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Access at issue
  input  logic              access_valid,
  input  logic              access_write,
  input  logic [WORD_W-1:0] access_word,
  input  logic [DATA_W-1:0] access_data,

  // Read-modify-write write-back
  input  logic              writeback_valid,
  input  logic [WORD_W-1:0] writeback_word,
  input  logic [DATA_W-1:0] writeback_data,

  // Read data, in the cycle after a read
  output logic [DATA_W-1:0] read_data
);

  logic [MACROS-1:0] access_hit;
  logic [MACROS-1:0] writeback_hit;
  logic [MACROS-1:0] chip_enable;
  logic [MACROS-1:0] write_enable;
  logic [MACROS-1:0] read_select;
  logic [ROW_W-1:0]  row;
  logic [DATA_W-1:0] write_data;
  logic [DATA_W-1:0] macro_data [MACROS];
  logic [DATA_W-1:0] selected_data [MACROS];

  // Shared address and data
  assign row = writeback_valid ? writeback_word[ROW_W-1:0] : access_word[ROW_W-1:0];
  assign write_data = writeback_valid ? writeback_data : access_data;

  // Macro decode, gated by reset
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    assign access_hit[macro] = access_valid && access_word[WORD_W-1 -: MACRO_W] == MACRO_W'(macro);
    assign writeback_hit[macro] = writeback_valid && writeback_word[WORD_W-1 -: MACRO_W] == MACRO_W'(macro);
    assign chip_enable[macro] = rst_n && (access_hit[macro] || writeback_hit[macro]);
    assign write_enable[macro] = rst_n && (writeback_hit[macro] || access_hit[macro] && access_write);

    pbf_sram u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable[macro]),
      .write_enable (write_enable[macro]),
      .address      (row),
      .write_data   (write_data),
      .read_data    (macro_data[macro])
    );

    assign selected_data[macro] = read_select[macro] ? macro_data[macro] : '0;
  end

  // Read select
  always_ff @(posedge clk) begin
    read_select <= chip_enable & ~write_enable;
  end

  // Read mux
  always_comb begin
    read_data = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      read_data = read_data | selected_data[macro];
    end
  end

  // Checks
  no_write_in_reset: assert property (@(posedge clk) !rst_n |-> chip_enable == '0 && write_enable == '0);
  one_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(access_valid && writeback_valid));

endmodule
