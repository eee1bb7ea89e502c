// One 256 x 64 SRAM macro of a bank
module pbf_sram
  import pbf_pkg::*;
(
  input  logic              clk,
  input  logic              chip_enable,
  input  logic              write_enable,
  input  logic [ROW_W-1:0]  address,
  input  logic [DATA_W-1:0] write_data,
  output logic [DATA_W-1:0] read_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
