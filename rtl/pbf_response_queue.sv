// Response queue of a bank. The head is a register of its own, which the port
// reads directly, and the other entries sit in a store behind it. An entry is
// reserved when its command issues and freed by the pop. The pop arrives late in
// the cycle, so it only steers the head mux and the counts.
module pbf_response_queue #(
  parameter int unsigned WIDTH = 8,
  parameter int unsigned DEPTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Reservation at issue
  input  logic             reserve,
  output logic             space,

  // Responses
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

  localparam int unsigned STORE_DEPTH = DEPTH - 1;
  localparam int unsigned STORE_POINTER_W = index_width(STORE_DEPTH);
  localparam int unsigned COUNT_W = index_width(DEPTH + 1);
  localparam logic [STORE_POINTER_W-1:0] LAST = STORE_POINTER_W'(STORE_DEPTH - 1);

  logic [COUNT_W-1:0]         reserved;
  logic [COUNT_W-1:0]         store_count;
  logic [STORE_POINTER_W-1:0] store_write_pointer;
  logic [STORE_POINTER_W-1:0] store_read_pointer;
  logic [WIDTH-1:0]           store_data [STORE_DEPTH];
  logic                       store_empty;
  logic                       store_push;
  logic                       store_pop;
  logic                       keep_valid;
  logic [WIDTH-1:0]           keep_data;
  logic                       pop_valid;
  logic [WIDTH-1:0]           pop_data;

  // Reservations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_W'(reserve) - COUNT_W'(pop);
    end
  end

  assign space = reserved != COUNT_W'(DEPTH);

  // Store entries
  // Every push writes the entry at the write pointer, which is always free
  // because the reservations bound the queue, so the gate enable needs no pop.
  for (genvar index = 0; index < STORE_DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    pbf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push && store_write_pointer == STORE_POINTER_W'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign store_data[index] = data;
  end

  // Store pointers
  assign store_empty = store_count == '0;
  assign store_pop = pop && !store_empty;
  assign store_push = push && (pop ? !store_empty : head_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count <= '0;
      store_write_pointer <= '0;
      store_read_pointer <= '0;
    end else begin
      if (store_push) begin
        store_write_pointer <= store_write_pointer == LAST ? '0 : store_write_pointer + 1'b1;
      end
      if (store_pop) begin
        store_read_pointer <= store_read_pointer == LAST ? '0 : store_read_pointer + 1'b1;
      end
      store_count <= store_count + COUNT_W'(store_push) - COUNT_W'(store_pop);
    end
  end

  // Head, prepared for either value of the pop
  assign keep_valid = head_valid || push;
  assign keep_data = head_valid ? head_data : push_data;
  assign pop_valid = !store_empty || push;
  assign pop_data = store_empty ? push_data : store_data[store_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop ? pop_valid : keep_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_data <= pop ? pop_data : keep_data;
  end

  // Checks
  reserve_with_space: assert property (@(posedge clk) disable iff (!rst_n) reserve |-> space);
  pop_when_valid: assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);
  push_reserved: assert property (@(posedge clk) disable iff (!rst_n) push |-> store_count != COUNT_W'(STORE_DEPTH));

endmodule
