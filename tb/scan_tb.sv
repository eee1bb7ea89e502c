// Scan shift of the gate netlist of either level: a flush pattern through every chain
`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif

  // Chain k carries unknowns for its first k * STAGGER cycles, so that the
  // cycle at which a slice's scan input turns known tells which chain feeds it.
  localparam int STAGGER = 7;
  localparam int MAX_CYCLES = 20000;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  pbf dut (
    .core_clk, .ring_clk, .core_rst_n, .ring_rst_n,
    .scan_en, .test_mode, .scan_in, .scan_out
  );
`else
  pbf_slice dut (
    .core_clk, .ring_clk, .core_rst_n, .ring_rst_n, .slice_id(3'd0),
    .scan_en, .test_mode, .scan_in, .scan_out
  );
`endif

  // Shift clocks, both at 10 ns and in phase
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int unsigned state [CHAINS];

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

`ifdef SCAN_TOP
  // Slice scan inputs, through the slices' escaped instance names
  wire [7:0] slice_core_in = {
    dut.\g_slice[7].u_slice .scan_in[0], dut.\g_slice[6].u_slice .scan_in[0],
    dut.\g_slice[5].u_slice .scan_in[0], dut.\g_slice[4].u_slice .scan_in[0],
    dut.\g_slice[3].u_slice .scan_in[0], dut.\g_slice[2].u_slice .scan_in[0],
    dut.\g_slice[1].u_slice .scan_in[0], dut.\g_slice[0].u_slice .scan_in[0]};
  wire [7:0] slice_ring_in = {
    dut.\g_slice[7].u_slice .scan_in[1], dut.\g_slice[6].u_slice .scan_in[1],
    dut.\g_slice[5].u_slice .scan_in[1], dut.\g_slice[4].u_slice .scan_in[1],
    dut.\g_slice[3].u_slice .scan_in[1], dut.\g_slice[2].u_slice .scan_in[1],
    dut.\g_slice[1].u_slice .scan_in[1], dut.\g_slice[0].u_slice .scan_in[1]};
  int core_known [8];
  int ring_known [8];
`endif

  int cycles;
  int first_known [CHAINS];
  int inverted [CHAINS];
  int mismatches [CHAINS];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_tb: give +cycles=N, at most %0d", MAX_CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
      first_known[chain] = -1;
    end
`ifdef SCAN_TOP
    for (int slice = 0; slice < 8; slice++) begin
      core_known[slice] = -1;
      ring_known[slice] = -1;
    end
`endif
    scan_in = 'x;

    // Drive on the falling edge, sample the outputs just before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle < chain * STAGGER) begin
          sent[chain][cycle] = 1'bx;
        end else begin
          sent[chain][cycle] = next_bit(chain);
        end
        scan_in[chain] = sent[chain][cycle];
      end
`ifdef SCAN_TOP
      #1;
      for (int slice = 0; slice < 8; slice++) begin
        if (core_known[slice] < 0 && !$isunknown(slice_core_in[slice])) core_known[slice] = cycle;
        if (ring_known[slice] < 0 && !$isunknown(slice_ring_in[slice])) ring_known[slice] = cycle;
      end
`endif
    end

    // Length from the first known output, then every later bit against the
    // bit sent that many cycles before, in the polarity of the first one
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int start = chain * STAGGER;
      automatic int length = first_known[chain] - start;
      inverted[chain] = -1;
      mismatches[chain] = 0;
      if (first_known[chain] >= 0 && length > 0) begin
        inverted[chain] = int'(seen[chain][first_known[chain]] ^ sent[chain][start]);
        for (int cycle = first_known[chain]; cycle < cycles; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverted[chain][0])) begin
            mismatches[chain]++;
          end
        end
      end
      $display("SCAN chain %0d start %0d first_known %0d length %0d inverted %0d compared %0d mismatches %0d",
               chain, start, first_known[chain], length, inverted[chain],
               first_known[chain] < 0 ? 0 : cycles - first_known[chain], mismatches[chain]);
    end
`ifdef SCAN_TOP
    for (int slice = 0; slice < 8; slice++) begin
      $display("SCAN slice %0d core_in_known %0d ring_in_known %0d", slice, core_known[slice], ring_known[slice]);
    end
`endif
    $display("SCAN done %0d cycles", cycles);
    $finish;
  end

endmodule
