// Round-robin arbiter whose grant comes in the same cycle as the request.
// A thermometer mask marks the positions above the last grant, and those come
// first in order, then the rest from position 0. For each position we derive
// from the mask alone which others come before it, so a request only passes
// one AND-NOR stage: it wins unless a request ahead of it is also present.
// A waiting requester is therefore granted before any other is granted twice.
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
  logic [WIDTH-1:0] higher_priority [WIDTH];

  // Positions ahead of each one, from the registered mask
  // Below s comes first when s is outside the mask or that position is in it.
  // Above s comes first only when that position is in the mask and s is not.
  always_comb begin
    for (int s = 0; s < WIDTH; s++) begin
      for (int j = 0; j < WIDTH; j++) begin
        if (j < s) begin
          higher_priority[s][j] = priority_mask[j] | ~priority_mask[s];
        end else if (j > s) begin
          higher_priority[s][j] = priority_mask[j] & ~priority_mask[s];
        end else begin
          higher_priority[s][j] = 1'b0;
        end
      end
    end
  end

  // Grant
  always_comb begin
    for (int s = 0; s < WIDTH; s++) begin
      grant[s] = enable & request[s] & ~|(request & higher_priority[s]);
    end
  end

  // Positions above the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (grant != '0) begin
      priority_mask <= ~(grant | (grant - WIDTH'(1)));
    end
  end

  // Checks
  onehot_grant: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant & (grant - WIDTH'(1))) == '0);
  grant_requested: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant & ~request) == '0);
  grant_when_enabled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (enable && request != '0) |-> grant != '0);

endmodule
