`timescale 1ns/1ps

module scan_shift;
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 0.84;
  localparam int MARGIN = 32;
  localparam int WALK_BITS = 64;
  localparam int RANDOM_BITS = 256;
  localparam int FLUSH = MAX_LENGTH + MARGIN;
  localparam int CYCLES = FLUSH + WALK_BITS + RANDOM_BITS + MAX_LENGTH + MARGIN;

  // DUT IN SHIFT MODE
  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD_NS / 2) clk = ~clk;

  // PATTERNS
  // Each chain is flushed with zeros, then gets a one walking through eight
  // bytes, then its own random bits, then zeros until everything is out.
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  integer seed = 32'h5CA7;

  initial begin
    for (int n = 0; n < CYCLES; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= FLUSH && n < FLUSH + WALK_BITS) begin
          sent[n][c] = ((n - FLUSH) % 8) == ((n - FLUSH) / 8);
        end else if (n >= FLUSH + WALK_BITS && n < FLUSH + WALK_BITS + RANDOM_BITS) begin
          sent[n][c] = $random(seed);
        end else begin
          sent[n][c] = 1'b0;
        end
      end
    end
  end

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, so a bit
  // driven at falling edge n comes out at falling edge n + length.
  int failures = 0;

  initial begin
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clk);
      seen[n] = scan_out;
      scan_in = sent[n];
    end

    for (int c = 0; c < CHAINS; c++) begin
      int    measured;
      int    length;
      int    wrong;
      int    first_wrong;
      logic  inverted;
      string polarity;

      // Length is the delay of the first walking one.
      measured = -1;
      for (int n = FLUSH + 1; n < CYCLES; n++) begin
        if (seen[n][c] !== seen[FLUSH][c]) begin
          measured = n - FLUSH;
          break;
        end
      end

      // Every flop inverts, so an odd chain returns the complement.
      length = measured > 0 ? measured : expected_length(c);
      inverted = length % 2;
      wrong = 0;
      first_wrong = -1;
      for (int n = 0; n + length < CYCLES; n++) begin
        if (seen[n + length][c] !== (sent[n][c] ^ inverted)) begin
          if (wrong == 0) first_wrong = n;
          wrong++;
        end
      end

      if (measured < 0) begin
        $display("SCAN chain %0d: no pattern came out, expected %0d flops, %0d of %0d bits wrong",
                 c, expected_length(c), wrong, CYCLES - length);
        failures++;
      end else if (measured != expected_length(c) || wrong != 0) begin
        $display("SCAN chain %0d: measured %0d flops, expected %0d, %0d of %0d bits wrong from bit %0d",
                 c, measured, expected_length(c), wrong, CYCLES - length, first_wrong);
        failures++;
      end else begin
        if (inverted) polarity = "inverted";
        else polarity = "not inverted";
        $display("SCAN chain %0d: measured %0d flops, expected %0d, %s, %0d bits matched",
                 c, measured, expected_length(c), polarity, CYCLES - length);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %s: %0d chains, %0d shift cycles", LEVEL, CHAINS, CYCLES);
      $finish;
    end
    $display("SCAN FAIL %s: %0d of %0d chains wrong", LEVEL, failures, CHAINS);
    $fatal(1);
  end

endmodule
