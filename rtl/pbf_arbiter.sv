// Round-robin arbiter whose grant comes in the same cycle as the request.
// A thermometer mask marks the positions above the last grant, and the lowest
// request inside it wins, else the lowest request overall. A waiting requester
// is therefore granted before any other is granted twice. Enable (credit and
// reset level) comes early from registers, so it gates the grant last.
module pbf_arbiter #(
  parameter int unsigned WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] first_masked;
  logic [WIDTH-1:0] first_any;
  logic [WIDTH-1:0] winner;

  // Lowest request above the last grant, else lowest overall
  assign masked_request = request & priority_mask;
  assign first_masked = masked_request & (~masked_request + WIDTH'(1));
  assign first_any = request & (~request + WIDTH'(1));
  assign winner = (masked_request != '0) ? first_masked : first_any;

  assign grant = enable ? winner : '0;

  // Positions above the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (grant != '0) begin
      priority_mask <= ~(grant | (grant - WIDTH'(1)));
    end
  end

  // Checks
  onehot_grant: assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - WIDTH'(1))) == '0);
  grant_requested: assert property (@(posedge clk) disable iff (!rst_n) (grant & ~request) == '0);

endmodule
