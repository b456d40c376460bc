// Testbench comparing rdch_equalizer with model vectors in every cycle.
module tb_equalizer #(
  parameter int EQ_TAPS = 10
);

  localparam int COEF_BITS = 2 * EQ_TAPS * 10;
  localparam int STIMULUS_W = 1 + 1 + 4 + 1 + 4 + 8 + 8 + 8 + 8 + 1 + COEF_BITS;
  localparam int EXPECTED_W = 1 + 1 + 9 + 9 + COEF_BITS;
  localparam int DEPTH = 1 << 16;

  logic clk = 1'b0;
  logic rst;
  logic scan_en = 1'b0;
  rdch_pkg::cfg_t cfg;
  rdch_pkg::mode_t mode;
  logic [1:0][EQ_TAPS-1:0][9:0] cfg_coef;
  logic signed [7:0] z0;
  logic signed [7:0] z1;
  logic early_bit;
  logic signed [8:0] p0;
  logic signed [8:0] p1;
  logic [1:0][EQ_TAPS-1:0][9:0] coef_now;

  rdch_equalizer #(
    .EQ_TAPS(EQ_TAPS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .mode(mode),
    .cfg_coef(cfg_coef),
    .z0(z0),
    .z1(z1),
    .early_bit(early_bit),
    .p0(p0),
    .p1(p1),
    .coef_now(coef_now)
  );

  always #5 clk = ~clk;

  logic [STIMULUS_W-1:0] stimulus [DEPTH];
  logic [EXPECTED_W-1:0] expected [DEPTH];

  int cycles;
  int mismatches;
  int checked;
  string stimulus_file;
  string expected_file;

  task automatic report(input int cycle, input string name, input logic [COEF_BITS-1:0] want,
                        input logic [COEF_BITS-1:0] got);
    mismatches++;
    if (mismatches <= 20) begin
      $display("MISMATCH cycle %0d %s expected %h got %h", cycle, name, want, got);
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
      $fatal(1, "vector files are short or do not match EQ_TAPS=%0d", EQ_TAPS);
    end

    mismatches = 0;
    checked = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [STIMULUS_W-1:0] word;
      logic [EXPECTED_W-1:0] want;

      // OUTPUTS OF THE LAST EDGE
      want = expected[cycle];
      if (want[EXPECTED_W-2]) begin
        checked++;
        if (p0 !== want[COEF_BITS+17:COEF_BITS+9]) begin
          report(cycle, "p0", COEF_BITS'(want[COEF_BITS+17:COEF_BITS+9]), COEF_BITS'({p0}));
        end
        if (p1 !== want[COEF_BITS+8:COEF_BITS]) begin
          report(cycle, "p1", COEF_BITS'(want[COEF_BITS+8:COEF_BITS]), COEF_BITS'({p1}));
        end
        if (coef_now !== want[COEF_BITS-1:0]) begin
          report(cycle, "coef_now", want[COEF_BITS-1:0], coef_now);
        end
      end

      // INPUTS OF THIS CYCLE
      word = stimulus[cycle];
      cfg = '0;
      {rst, mode.run, mode.acq, mode.restart, mode.replay, cfg.adapt_en, cfg.lms_shift, cfg.g0, cfg.g1,
       z0, z1, early_bit, cfg_coef} = word[STIMULUS_W-2:0];

      @(posedge clk);
      @(negedge clk);
    end

    $display("equalizer EQ_TAPS=%0d: %0d cycles, %0d checked, %0d mismatches", EQ_TAPS, cycles, checked,
             mismatches);
    if (mismatches != 0 || checked == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
