// Scan shift bench: every chain at once, all clocks from one 25 MHz shift clock
`timescale 1ns/1ps

module scan_tb;
  `include "chains.svh"

  localparam realtime HALF_PERIOD = 20ns;
  localparam int SHIFTS = 2 * LONGEST + 64;

  logic clock = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [NOISE_WIDTH-1:0] noise = '0;

  scan_dut dut (.clock(clock), .scan_in(scan_in), .scan_out(scan_out), .noise(noise));

  // Bit k of a chain's pattern enters before shift k+1, so it must leave on
  // scan_out after exactly chain_length shifts, inverted if the chain inverts.
  bit pattern [SCAN_CHAINS][SHIFTS];
  int compared [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  int unknown [SCAN_CHAINS];
  int first_bad [SCAN_CHAINS];
  int failures = 0;
  int unsigned seed = 1;
  int unsigned state;

  function automatic bit random_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  task automatic sample(input int shift);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int length = chain_length(chain);
      logic value = scan_out[chain];
      if (shift >= length) begin
        logic expected = pattern[chain][shift - length] ^ chain_invert(chain);
        compared[chain]++;
        if (value !== 1'b0 && value !== 1'b1) unknown[chain]++;
        else if (value !== expected) mismatches[chain]++;
        if (value !== expected && first_bad[chain] < 0) first_bad[chain] = shift;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    state = seed * 32'h9e3779b9 | 1;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) pattern[chain][shift] = random_bit();
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
    end

    // inputs change mid-cycle, outputs are read just before the rising edge
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        scan_in[chain] = shift < SHIFTS ? pattern[chain][shift] : 1'b0;
      for (int bit_index = 0; bit_index < NOISE_WIDTH; bit_index++) noise[bit_index] = random_bit();
      #(HALF_PERIOD / 2);
      sample(shift);
      if (shift == SHIFTS) break;
      clock = 1'b1;
      #(HALF_PERIOD);
      clock = 1'b0;
    end

    $display("chain  length  compared  mismatches  unknown  first_bad");
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("%5d  %6d  %8d  %10d  %7d  %9d", chain, chain_length(chain), compared[chain],
               mismatches[chain], unknown[chain], first_bad[chain]);
      if (mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] < LONGEST) failures++;
    end
    $display("shifts %0d, seed %0d, %0d chains failing", SHIFTS, seed, failures);
    if (failures == 0) $display("SHIFT PASS");
    else $display("SHIFT FAIL");
    $finish;
  end
endmodule
