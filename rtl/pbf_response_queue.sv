// Response queue of a bank. The head is a register of its own, which the port
// reads directly, and the other entries sit in a store behind it. An entry is
// reserved when its command issues and freed by the pop. The pop arrives late in
// the cycle, so every register it steers has its next value for either case
// ready, and the pop only selects. The head carries its engine as a one-hot
// select, zero while the queue is empty.
module pbf_response_queue
  import pbf_pkg::*;
#(
  parameter int unsigned DEPTH = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Reservation at issue
  input  logic                     reserve,
  output logic                     space,

  // Responses
  input  logic                     push,
  input  logic [BANK_W-1:0]        push_engine,
  input  logic [RSP_PAYLOAD_W-1:0] push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [ENGINES-1:0]       head_engine_select,
  output logic [RSP_PAYLOAD_W-1:0] head_data
);

  localparam int unsigned WIDTH = BANK_W + RSP_PAYLOAD_W;
  localparam int unsigned STORE_DEPTH = DEPTH - 1;

  // Counts are thermometer codes (bit i set while the count exceeds i) and
  // store pointers one-hot, so that each next value is a shift or a rotate
  // and no adder sits behind the pop.
  logic [DEPTH-1:0]       reserved;
  logic [DEPTH-1:0]       reserved_up;
  logic [DEPTH-1:0]       reserved_down;
  logic [STORE_DEPTH-1:0] store_count;
  logic [STORE_DEPTH-1:0] store_count_up;
  logic [STORE_DEPTH-1:0] store_count_down;
  logic [STORE_DEPTH-1:0] store_write_slot;
  logic [STORE_DEPTH-1:0] store_read_slot;
  logic [STORE_DEPTH-1:0] write_slot_advanced;
  logic [STORE_DEPTH-1:0] read_slot_advanced;
  logic [WIDTH-1:0]       store_data [STORE_DEPTH];
  logic [WIDTH-1:0]       store_head;
  logic                   store_empty;
  logic                   idle_store_push;
  logic                   popped_store_push;
  logic [WIDTH-1:0]       next_entry;
  logic                   load_data;
  logic                   data_clk;

  // Next values without and with the pop
  // They are kept as nets, so that synthesis leaves the pop as the last
  // select in front of each register instead of folding it into the logic.
  (* keep *) logic [DEPTH-1:0]       idle_reserved;
  (* keep *) logic [DEPTH-1:0]       popped_reserved;
  (* keep *) logic [STORE_DEPTH-1:0] idle_store_count;
  (* keep *) logic [STORE_DEPTH-1:0] popped_store_count;
  (* keep *) logic [STORE_DEPTH-1:0] idle_write_slot;
  (* keep *) logic [STORE_DEPTH-1:0] popped_write_slot;
  (* keep *) logic [STORE_DEPTH-1:0] popped_read_slot;
  (* keep *) logic                   next_valid;
  (* keep *) logic [ENGINES-1:0]     next_select;
  (* keep *) logic                   idle_valid;
  (* keep *) logic [ENGINES-1:0]     idle_select;

  // Store entries
  // Every push writes the entry at the write slot, which is always free
  // because the reservations bound the queue, so the gate enable needs no pop.
  for (genvar index = 0; index < STORE_DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    pbf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push && store_write_slot[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {push_engine, push_data};
    end

    assign store_data[index] = data;
  end

  always_comb begin
    store_head = '0;
    for (int index = 0; index < STORE_DEPTH; index++) begin
      store_head |= store_data[index] & {WIDTH{store_read_slot[index]}};
    end
  end

  // Shifts and rotates
  assign reserved_up = {reserved[DEPTH-2:0], 1'b1};
  assign reserved_down = {1'b0, reserved[DEPTH-1:1]};
  assign store_count_up = {store_count[STORE_DEPTH-2:0], 1'b1};
  assign store_count_down = {1'b0, store_count[STORE_DEPTH-1:1]};
  assign write_slot_advanced = {store_write_slot[STORE_DEPTH-2:0], store_write_slot[STORE_DEPTH-1]};
  assign read_slot_advanced = {store_read_slot[STORE_DEPTH-2:0], store_read_slot[STORE_DEPTH-1]};
  assign store_empty = !store_count[0];

  // Next state without and with the pop
  // A pop with a store behind the head moves the store's first entry up, and
  // a push then goes into the store. Without a pop a push goes to the store
  // only behind a valid head.
  assign idle_store_push = push && head_valid;
  assign popped_store_push = push && !store_empty;

  assign idle_reserved = reserve ? reserved_up : reserved;
  assign popped_reserved = reserve ? reserved : reserved_down;
  assign idle_store_count = idle_store_push ? store_count_up : store_count;
  assign popped_store_count = store_empty || push ? store_count : store_count_down;
  assign idle_write_slot = idle_store_push ? write_slot_advanced : store_write_slot;
  assign popped_write_slot = popped_store_push ? write_slot_advanced : store_write_slot;
  assign popped_read_slot = store_empty ? store_read_slot : read_slot_advanced;

  // Next head
  // The head is empty only while the store is, so a push goes straight to it.
  assign next_entry = store_empty ? {push_engine, push_data} : store_head;
  assign next_valid = !store_empty || push;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      next_select[e] = next_valid && next_entry[WIDTH-1:RSP_PAYLOAD_W] == BANK_W'(e);
    end
  end

  assign idle_valid = head_valid || push;
  assign idle_select = head_valid ? head_engine_select : next_select;

  // Counts, slots and head flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      store_count <= '0;
      store_write_slot <= STORE_DEPTH'(1);
      store_read_slot <= STORE_DEPTH'(1);
      head_valid <= 1'b0;
      head_engine_select <= '0;
    end else if (pop) begin
      reserved <= popped_reserved;
      store_count <= popped_store_count;
      store_write_slot <= popped_write_slot;
      store_read_slot <= popped_read_slot;
      head_valid <= next_valid;
      head_engine_select <= next_select;
    end else begin
      reserved <= idle_reserved;
      store_count <= idle_store_count;
      store_write_slot <= idle_write_slot;
      head_valid <= idle_valid;
      head_engine_select <= idle_select;
    end
  end

  assign space = !reserved[DEPTH-1];

  // Head data
  // A clock gate takes the load, so the pop drives one gate enable instead
  // of a hold mux on every head flop.
  assign load_data = pop || (!head_valid && push);

  pbf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_data),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    head_data <= next_entry[RSP_PAYLOAD_W-1:0];
  end

  // Checks
  reserve_with_space: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) reserve |-> space);
  pop_when_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);
  push_reserved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> !store_count[STORE_DEPTH-1]);
  reserved_code: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (reserved & (reserved + DEPTH'(1))) == '0);
  store_code: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (store_count & (store_count + STORE_DEPTH'(1))) == '0);
  head_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !head_valid |-> store_empty);
  select_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_valid == (head_engine_select != '0));

endmodule
