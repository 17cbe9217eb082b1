// Shifts a random pattern through every scan chain of a netlist and checks that it leaves after exactly the chain's length.
`timescale 1ns/1ps
`include "scan_chains.svh"

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LENGTH [CHAINS] = `SCAN_LENGTHS;
  localparam bit INVERTED [CHAINS] = `SCAN_INVERTED;
  localparam int PATTERN = 256;                        // bits checked at each chain's output

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_DUT

  // CLOCKS
  // Shift runs both clocks at 10 ns, in phase.
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // STIMULUS AND CHECK
  int longest;
  int cycles;
  bit pattern [CHAINS][];
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    cycles = longest + PATTERN;
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++) pattern[chain][bit_index] = $urandom_range(0, 1);
      scan_in[chain] = pattern[chain][0];
    end

    // After the rising edge n, the last flop of a chain of length L holds the bit driven before edge n - L + 1.
    for (int edge_count = 1; edge_count < cycles; edge_count++) begin
      @(negedge clk);
      foreach (LENGTH[chain]) begin
        if (edge_count == LENGTH[chain] - 1 && !$isunknown(scan_out[chain])) begin
          $error("chain %0d: scan_out known after %0d edges, so the chain is shorter than %0d", chain, edge_count, LENGTH[chain]);
          errors[chain]++;
        end
        if (edge_count >= LENGTH[chain] && edge_count - LENGTH[chain] < PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][edge_count - LENGTH[chain]] ^ INVERTED[chain])) begin
            if (errors[chain] < 5)
              $error("chain %0d: edge %0d gave %b for bit %0d", chain, edge_count, scan_out[chain], edge_count - LENGTH[chain]);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_count];
      end
    end

    // VERDICT
    foreach (LENGTH[chain])
      $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong", chain, LENGTH[chain],
               INVERTED[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
    if (errors.sum() == 0 && checked.sum() == CHAINS * PATTERN)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits each, %0d cycles at 10 ns", CHAINS, LENGTH.sum(), PATTERN, cycles);
    else
      $error("SCAN SHIFT FAIL: %0d wrong bits, %0d of %0d checked", errors.sum(), checked.sum(), CHAINS * PATTERN);
    $finish;
  end

endmodule
