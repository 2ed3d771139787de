// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int FLUSH = MAX_LENGTH + 8;
  localparam int RANDOM_BITS = 2 * MAX_LENGTH;
  localparam int STREAM = 4 * FLUSH + RANDOM_BITS + MAX_LENGTH;
  localparam int SHOWN = 5;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int seed = 1;
  bit [CHAINS-1:0] done = '0;
  int mismatches [CHAINS];
  int checked [CHAINS];

  `SCAN_DUT

  // Run both clocks at 10 ns
  // pclk lags clk by 2 ns, so that a chain which mixes the clocks cannot pass by luck.
  always #5 clk = ~clk;

  initial begin
    #2;
    forever #5 pclk = ~pclk;
  end

  // Stream of each chain: walking one, walking zero, random, flush
  function automatic bit stream_bit(int cycle, ref bit [31:0] state);
    if (cycle < 2 * FLUSH) begin
      return cycle == FLUSH;
    end
    if (cycle < 4 * FLUSH) begin
      return cycle != 3 * FLUSH;
    end
    if (cycle < 4 * FLUSH + RANDOM_BITS) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state[0];
    end
    return 1'b0;
  endfunction

  // Shift and check every chain on its own clock
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = ON_PCLK[chain] ? pclk : clk;
    bit stream [STREAM];

    initial begin
      bit [31:0] state;
      bit expected;
      void'($value$plusargs("seed=%d", seed));
      state = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ chain;
      for (int cycle = 0; cycle < STREAM; cycle++) begin
        stream[cycle] = stream_bit(cycle, state);
      end
      mismatches[chain] = 0;
      checked[chain] = 0;

      scan_in[chain] = stream[0];
      for (int cycle = 0; cycle < STREAM; cycle++) begin
        @(negedge chain_clock);

        // Compare the bit that entered LENGTH edges ago
        if (cycle >= LENGTH[chain] - 1) begin
          expected = stream[cycle - LENGTH[chain] + 1] ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= SHOWN) begin
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
        if (cycle + 1 < STREAM) begin
          scan_in[chain] = stream[cycle + 1];
        end
      end
      done[chain] = 1'b1;
    end
  end

  // Report progress
  initial begin
    $display("scan_shift_tb: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, MAX_LENGTH, STREAM);
    repeat (2 * FLUSH) @(posedge clk);
    $display("scan_shift_tb: walking one shifted, now walking zero");
    repeat (2 * FLUSH) @(posedge clk);
    $display("scan_shift_tb: walking zero shifted, now %0d random bits", RANDOM_BITS);
    repeat (RANDOM_BITS) @(posedge clk);
    $display("scan_shift_tb: random bits shifted, now flushing");
  end

  // Summarize
  initial begin
    int failed;
    wait (&done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d length %0d %s on %s, %0d bits checked, %0d mismatches", chain,
               LENGTH[chain], INVERT[chain] ? "inverting" : "not inverting", ON_PCLK[chain] ? "pclk" : "clk",
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan_shift_tb: %0d chains failed", failed);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(10.0 * (STREAM + 100));
    $error("scan_shift_tb: timed out");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
