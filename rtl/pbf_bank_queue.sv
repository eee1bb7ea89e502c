// Bank queue: commands from the request register, taken in order at issue
module pbf_bank_queue #(
  parameter int unsigned WIDTH = 8,
  parameter int unsigned DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  function automatic int unsigned index_width(int unsigned size);
    int unsigned width = 1;
    while ((1 << width) < size) begin
      width++;
    end
    return width;
  endfunction

  localparam int unsigned POINTER_W = index_width(DEPTH);
  localparam int unsigned COUNT_W = index_width(DEPTH + 1);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  logic [POINTER_W-1:0]  write_pointer;
  logic [POINTER_W-1:0]  read_pointer;
  logic [COUNT_W-1:0]    count;
  logic [WIDTH-1:0]      entry_data [DEPTH];

  // Entries on gated clocks
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    pbf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_W'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry_data[index] = data;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry_data[read_pointer];

  // Checks
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> count != COUNT_W'(DEPTH));
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);

endmodule
