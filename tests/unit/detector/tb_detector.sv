// Testbench comparing rdch_npbm and two rdch_acs instances with model vectors in every cycle.
module tb_detector;

  localparam int STIMULUS_W = 1 + 1 + 8 + 8 + 48 + 48 + 9 + 9 + 96;
  localparam int EXPECTED_W = 1 + 1 + 96 + 2 * (1 + 64 + 64);
  localparam int DEPTH = 1 << 16;

  logic clk = 1'b0;
  logic rst;
  rdch_pkg::cfg_t cfg;
  logic signed [8:0] p0;
  logic signed [8:0] p1;
  logic [15:0][5:0] bm;
  logic [15:0][5:0] bm_direct;
  logic early_bit;
  logic [63:0] word;
  logic [7:0][7:0] rel_metric;
  logic direct_early_bit;
  logic [63:0] direct_word;
  logic [7:0][7:0] direct_rel_metric;

  // CHAINED AS IN THE DESIGN
  rdch_npbm u_npbm (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .p0(p0),
    .p1(p1),
    .bm(bm)
  );

  rdch_acs u_acs (
    .clk(clk),
    .rst(rst),
    .bm(bm),
    .early_bit(early_bit),
    .word(word),
    .rel_metric(rel_metric)
  );

  // ACS ON RANDOM BRANCH METRICS
  rdch_acs u_acs_direct (
    .clk(clk),
    .rst(rst),
    .bm(bm_direct),
    .early_bit(direct_early_bit),
    .word(direct_word),
    .rel_metric(direct_rel_metric)
  );

  always #5 clk = ~clk;

  logic [STIMULUS_W-1:0] stimulus [DEPTH];
  logic [EXPECTED_W-1:0] expected [DEPTH];

  int cycles;
  int mismatches;
  int checked;
  string stimulus_file;
  string expected_file;

  task automatic compare(input int cycle, input string name, input logic [95:0] want, input logic [95:0] got);
    if (got !== want) begin
      mismatches++;
      if (mismatches <= 20) begin
        $display("MISMATCH cycle %0d %s expected %h got %h", cycle, name, want, got);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "missing +stimulus, +expected or +cycles");
    end
    if (cycles < 1 || cycles > DEPTH) begin
      $fatal(1, "cycle count %0d out of range", cycles);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $readmemh(expected_file, expected, 0, cycles - 1);
    if (stimulus[cycles-1][STIMULUS_W-1] !== 1'b1 || expected[cycles-1][EXPECTED_W-1] !== 1'b1) begin
      $fatal(1, "vector files are short");
    end

    mismatches = 0;
    checked = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [EXPECTED_W-1:0] want;

      // OUTPUTS OF THE LAST EDGE
      want = expected[cycle];
      if (want[EXPECTED_W-2]) begin
        checked++;
        compare(cycle, "bm", 96'(want[353:258]), 96'(bm));
        compare(cycle, "early_bit", 96'(want[257]), 96'(early_bit));
        compare(cycle, "word", 96'(want[256:193]), 96'(word));
        compare(cycle, "rel_metric", 96'(want[192:129]), 96'(rel_metric));
        compare(cycle, "direct early_bit", 96'(want[128]), 96'(direct_early_bit));
        compare(cycle, "direct word", 96'(want[127:64]), 96'(direct_word));
        compare(cycle, "direct rel_metric", 96'(want[63:0]), 96'(direct_rel_metric));
      end

      // INPUTS OF THIS CYCLE
      cfg = '0;
      {rst, cfg.g0, cfg.g1, cfg.pred1, cfg.pred2, p0, p1, bm_direct} = stimulus[cycle][STIMULUS_W-2:0];

      @(posedge clk);
      @(negedge clk);
    end

    $display("detector: %0d cycles, %0d checked, %0d mismatches", cycles, checked, mismatches);
    if (mismatches != 0 || checked == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
