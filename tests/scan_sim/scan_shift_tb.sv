// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  logic              test_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD_NS / 2) test_clk = ~test_clk;

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // The pattern enters on the falling edge and scan_out is read just after
  // it, so a chain of L flops shows the bit that entered L cycles before,
  // inverted once for each inverting stage. A chain of no flops shows the
  // bit of the same cycle.
  int longest;
  int cycles;
  int checked    [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];
  logic [CHAINS-1:0] history [$];

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest       = (LENGTH[k] > longest) ? LENGTH[k] : longest;
      checked[k]    = 0;
      mismatches[k] = 0;
      first_bad[k]  = -1;
    end
    cycles = 2 * longest + 64;

    for (int n = 0; n < cycles; n++) begin
      @(negedge test_clk);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = $urandom_range(1);
      end
      history.push_back(scan_in);
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= LENGTH[k]) begin
          logic expected;
          expected = history[n - LENGTH[k]][k] ^ INVERT[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_bad[k] < 0) begin
              first_bad[k] = n;
            end
          end
        end
      end
    end

    report();
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  task automatic report();
    int failed;
    failed = 0;
    $display("%6s %7s %9s %8s %11s %10s", "chain", "length", "inversion", "checked", "mismatches", "first_bad");
    for (int k = 0; k < CHAINS; k++) begin
      $display("%6d %7d %9d %8d %11d %10d", k, LENGTH[k], INVERT[k], checked[k], mismatches[k], first_bad[k]);
      if (mismatches[k] != 0 || checked[k] < LENGTH[k] + 64) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  endtask

endmodule
