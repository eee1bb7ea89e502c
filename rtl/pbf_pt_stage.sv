// One register stage of the pass-through bus, with no reset
module pbf_pt_stage
  import pbf_pkg::*;
(
  input  logic                 clk,
  input  logic [PT_DATA_W-1:0] in_data,
  input  logic [PT_CTRL_W-1:0] in_ctrl,
  output logic [PT_DATA_W-1:0] out_data,
  output logic [PT_CTRL_W-1:0] out_ctrl
);

  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_ctrl <= in_ctrl;
  end

endmodule
