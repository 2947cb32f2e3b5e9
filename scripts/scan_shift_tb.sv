// =====================================================================
// scan_shift_tb.sv
// Pattern shifted through every scan chain of a netlist
// =====================================================================

// Every register starts unknown, so a chain's output turns known exactly
// when the first pattern bit reaches it. From then on it must repeat the
// pattern, delayed by that many cycles, inverted or not throughout.

`timescale 1ns/10ps

module scan_shift_tb;

`ifdef BLOCK_TOP
  localparam int CHAINS = 64;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_CYCLES = 8000;
  localparam real HALF_PERIOD = 5.0;

  int cycles;

  logic              shift_clock = 1'b0;
  logic              scan_en     = 1'b1;
  logic              test_mode   = 1'b1;
  logic              reset_n     = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift clock on the scan clock pin at the top, and on both clock pins
  // of the partition, which the top feeds from its clock muxes in test
`ifdef BLOCK_TOP
  alee_sge dut (
    .eng_clk    (1'b0),
    .mesh_clk   (1'b0),
    .ring_clk   (1'b0),
    .scan_clk   (shift_clock),
    .eng_rst_n  (reset_n),
    .mesh_rst_n (reset_n),
    .ring_rst_n (reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  sge_engine dut (
    .eng_clk    (shift_clock),
    .ring_clk   (shift_clock),
    .eng_rst_n  (reset_n),
    .ring_rst_n (reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Pattern in and response out, by chain and cycle
  bit   sent     [CHAINS][MAX_CYCLES];
  logic received [CHAINS][MAX_CYCLES];

  // Pseudo-random pattern, one generator a chain
  bit [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    bit feedback;
    feedback = state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0];
    state[chain] = {state[chain][30:0], feedback};
    return feedback;
  endfunction

  initial begin
    int length;
    int inverted;
    int wrong;
    int failures;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 3000;
    if (cycles > MAX_CYCLES) cycles = MAX_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1);
    end

    // Bit n is presented before rising edge n and read after it
    for (int cycle = 1; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      #(HALF_PERIOD) shift_clock = 1'b1;
      #(HALF_PERIOD) shift_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
      end
    end

    // Delay and polarity of each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      for (int cycle = 1; cycle < cycles && length == 0; cycle++) begin
        if (!$isunknown(received[chain][cycle])) length = cycle;
      end
      if (length == 0) begin
        $display("scan_chain %0d: output unknown for all %0d cycles", chain, cycles - 1);
        failures++;
        continue;
      end
      inverted = received[chain][length] !== sent[chain][1];
      wrong = 0;
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (received[chain][cycle] !== (sent[chain][cycle - length + 1] ^ inverted)) wrong++;
      end
      $display("scan_chain %0d: length %0d inverted %0d mismatches %0d of %0d", chain, length, inverted, wrong, cycles - length);
      if (wrong != 0) failures++;
    end
    $display("scan_shift: %0d chains, %0d cycles, %0d chains failed", CHAINS, cycles - 1, failures);
    $finish;
  end

endmodule
