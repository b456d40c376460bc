`timescale 1ns / 1ps

module rdch_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2048;
  localparam int BURST = 64;          // random bits at the head of each chain's pattern, zeros after them

  // CHAIN LENGTHS
  // One hexadecimal length per line, in chain order
  logic [15:0] lengths [CHAINS];
  string lengths_file;

  // DUT PORTS
  // The other inputs float, which the scan flops ignore with scan_en high
  logic clk;
  logic pclk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  rdch dut (
    .clk(clk),
    .pclk(pclk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULTS
  logic pattern [CHAINS][MAX_LENGTH + BURST];
  int first_known [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];

  int cycles;
  int longest;
  int length;
  int failures;
  logic expected;
  string verdict;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN SHIFT FAIL: no +lengths file given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = 'x;
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0 || lengths[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: chain %0d has no usable length in %s", chain, lengths_file);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      first_known[chain] = -1;
      compared[chain] = 0;
      wrong[chain] = 0;
    end
    cycles = longest + BURST;

    // SHIFT
    // Every flop starts unknown, so scan_out stays unknown for exactly the chain's length. After that it returns the
    // bit driven that many cycles before, inverted when the chain has an odd number of QN outputs. Only the head of
    // the pattern is random, which keeps the functional logic quiet and the run short.
    clk = 0;
    pclk = 0;
    scan_en = 0;
    scan_in = '0;
    #1 scan_en = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = lengths[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle >= length) begin
          expected = pattern[chain][cycle - length] ^ length[0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
        end
        pattern[chain][cycle] = cycle < BURST ? $urandom_range(1, 0) : 1'b0;
        scan_in[chain] = pattern[chain][cycle];
      end
      #1;
      clk = 1;
      pclk = 1;
      #5;
      clk = 0;
      pclk = 0;
    end

    // REPORT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      verdict = (first_known[chain] == lengths[chain] && wrong[chain] == 0) ? "PASS" : "FAIL";
      if (verdict == "FAIL") begin
        failures++;
      end
      $display("chain %0d: %0d flops, scan_out known after %0d edges, %0d of %0d bits wrong: %s",
               chain, lengths[chain], first_known[chain], wrong[chain], compared[chain], verdict);
    end
    $display("SCAN SHIFT %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
