// Scan shift through every chain of a level's gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer MAX_CHAINS = 128;
  localparam integer MAX_CYCLES = 4096;
  localparam integer MARGIN = 200;
  localparam real SHIFT_PERIOD = 10.0;

  reg shift_clock = 1'b0;
  reg [MAX_CHAINS-1:0] scan_in = {MAX_CHAINS{1'b0}};
  wire [MAX_CHAINS-1:0] scan_out;

  integer chains;
  integer length [0:MAX_CHAINS-1];
  reg inverted [0:MAX_CHAINS-1];
  reg checked [0:MAX_CHAINS-1];
  reg [MAX_CYCLES-1:0] pattern [0:MAX_CHAINS-1];
  integer compared [0:MAX_CHAINS-1];
  integer mismatches [0:MAX_CHAINS-1];

  // Chain table and the level's instance, written by scripts/scan_shift.tcl
  initial begin
    `include "scan_chains.vh"
  end

  `include "scan_dut.vh"

  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer failed;
  integer skipped;
  integer seed;
  reg expected;

  initial begin
    #0.1;
    longest = 0;
    for (chain = 0; chain < chains; chain = chain + 1) begin
      if (checked[chain] && length[chain] > longest) begin
        longest = length[chain];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES || chains > MAX_CHAINS) begin
      $display("FAIL scan-shift: %0d chains of up to %0d flops exceed the bench", chains, longest);
      $finish;
    end

    // A different random pattern on each chain
    seed = 1;
    for (chain = 0; chain < chains; chain = chain + 1) begin
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        pattern[chain][cycle] = $random(seed);
      end
    end

    // Drive before each rising edge, compare after the previous one. After
    // cycle edges a chain of n flops shows the bit it took n edges earlier.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < chains; chain = chain + 1) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SHIFT_PERIOD * 0.4);
      for (chain = 0; chain < chains; chain = chain + 1) begin
        if (checked[chain] && cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
      #(SHIFT_PERIOD * 0.1) shift_clock = 1'b1;
      #(SHIFT_PERIOD * 0.5) shift_clock = 1'b0;
    end

    failed = 0;
    skipped = 0;
    for (chain = 0; chain < chains; chain = chain + 1) begin
      if (!checked[chain]) begin
        skipped = skipped + 1;
      end else if (mismatches[chain] == 0 && compared[chain] >= MARGIN) begin
        $display("chain %0d: %0d flops, %0s, %0d bits back as shifted in", chain, length[chain],
          inverted[chain] ? "inverted" : "not inverted", compared[chain]);
      end else begin
        $display("FAIL scan-shift: chain %0d of %0d flops, %0d of %0d bits wrong", chain, length[chain],
          mismatches[chain], compared[chain]);
        failed = failed + 1;
      end
    end
    if (skipped > 0) begin
      $display("chains passed to partitions, not shifted at this level: %0d", skipped);
    end
    if (failed == 0) begin
      $display("PASS scan-shift: %0d of %0d chains over %0d shift cycles", chains - skipped, chains, cycles);
    end
    $finish;
  end

endmodule
