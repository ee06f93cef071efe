// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam real PERIOD = 0.943;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];

  int seed = 1;
  int draw;
  int failures = 0;

  `include "scan_shift_dut.svh"

  // Check the test pins. Every chain clock runs on clock, and no reset is applied.
  sru_test_pin_check test_pins (
    .clk       (clock),
    .apb_pclk  (1'b0),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  always #(PERIOD / 2) clock = ~clock;

  // Count the mismatches at one lag and inversion, stopping at the limit
  function automatic int mismatches(input int chain, input int lag, input int inverted, input int limit);
    int count;
    count = 0;
    for (int cycle = lag; cycle < CYCLES && count < limit; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - lag] ^ inverted[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Find the lag at which a chain's output follows its input
  task automatic measure(input int chain);
    int found;
    found = 0;
    for (int lag = 1; lag <= CYCLES - MARGIN && !found; lag++) begin
      for (int inverted = 0; inverted < 2 && !found; inverted++) begin
        if (mismatches(chain, lag, inverted, 1) == 0) begin
          $display("scan_shift: chain %0d follows scan_in at %0d cycles, parity %0d, where the report gives %0d, parity %0d",
                   chain_port(chain), lag, inverted, chain_length(chain), chain_parity(chain));
          found = 1;
        end
      end
    end
    if (!found) begin
      $display("scan_shift: chain %0d does not follow scan_in at any length up to %0d", chain_port(chain), CYCLES - MARGIN);
    end
  endtask

  // Check one chain against its report line
  task automatic check(input int chain);
    int length;
    int unknown;
    int ones;
    int wrong;
    logic [CYCLES-1:0] bits;
    length = chain_length(chain);
    unknown = 0;
    ones = 0;

    // Count from a copy, since Icarus misreads $isunknown on a bit of an array word
    bits = seen[chain];
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if ($isunknown(bits[cycle])) begin
        unknown++;
      end
      if (bits[cycle] === 1'b1) begin
        ones++;
      end
    end
    wrong = mismatches(chain, length, chain_parity(chain), CYCLES);
    if (wrong == 0) begin
      $display("scan_shift: chain %0d length %0d parity %0d, %0d bits checked, pass",
               chain_port(chain), length, chain_parity(chain), CYCLES - length);
    end else begin
      failures++;
      $display("scan_shift: chain %0d length %0d parity %0d, %0d of %0d bits wrong",
               chain_port(chain), length, chain_parity(chain), wrong, CYCLES - length);
      if (unknown > 0) begin
        $display("scan_shift: scan_out[%0d] is not driven, X or Z in %0d bits", chain_port(chain), unknown);
      end else if (ones == 0 || ones == CYCLES - length) begin
        $display("scan_shift: scan_out[%0d] is stuck at %0d", chain_port(chain), ones > 0);
      end
      measure(chain);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("scan_shift: %0d chains, longest %0d, shifting %0d cycles, seed %0d", CHAINS, LONGEST, CYCLES, seed);
    $fflush();

    // Sample every output, then drive the next random bit into every input.
    // Both happen a quarter period after the rising edge, so a chain on the
    // falling edge also shows each bit exactly its length in cycles later.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain_port(chain)];
        draw = $random(seed);
        sent[chain][cycle] = draw[0];
        scan_in[chain_port(chain)] = sent[chain][cycle];
      end
      if (cycle % 100 == 99) begin
        $display("scan_shift: cycle %0d of %0d", cycle + 1, CYCLES);
        $fflush();
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check(chain);
    end
    if (failures == 0 && test_pins.violations == 0) begin
      $display("scan_shift: PASS, %0d chains, %0d cycles", CHAINS, CYCLES);
    end
    if (failures != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    if (test_pins.violations != 0) begin
      $display("scan_shift: FAIL, %0d test pin violations", test_pins.violations);
    end
    $finish;
  end

endmodule
