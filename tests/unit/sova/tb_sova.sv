// Cycle-by-cycle comparison of rdch_sova with the vectors written from the model.
module tb_sova;

  localparam int MAX_CYCLES = 1 << 16;

  logic clk = 1'b0;
  logic rst;
  rdch_pkg::cfg_t cfg;
  logic [63:0] word;
  logic [7:0][7:0] rel_metric;
  logic data_flag;
  logic first_flag;
  logic dec_valid;
  logic dec_bit;
  logic [5:0] dec_rel;
  logic dec_sector_start;
  logic busy;

  logic [138:0] stimulus [MAX_CYCLES];
  logic [9:0] expected [MAX_CYCLES];

  rdch_sova dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .cfg(cfg),
    .word(word),
    .rel_metric(rel_metric),
    .data_flag(data_flag),
    .first_flag(first_flag),
    .dec_valid(dec_valid),
    .dec_bit(dec_bit),
    .dec_rel(dec_rel),
    .dec_sector_start(dec_sector_start),
    .busy(busy)
  );

  always #1 clk = ~clk;

  initial begin
    string folder;
    int cycles;
    int compared;
    int mismatches;
    logic reset_seen;
    logic [9:0] observed;

    if (!$value$plusargs("vectors=%s", folder) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "tb_sova: +vectors=<folder> and +cycles=<n> are required");
    end
    if (cycles <= 0 || cycles > MAX_CYCLES) begin
      $fatal(1, "tb_sova: cycle count %0d out of range", cycles);
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, cycles - 1);

    cfg = '0;
    compared = 0;
    mismatches = 0;
    reset_seen = 1'b0;
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);

      // Registered outputs of this cycle, defined from the first reset edge on
      observed = {dec_valid, dec_bit, dec_rel, dec_sector_start, busy};
      if (reset_seen) begin
        compared++;
        if (observed !== expected[c]) begin
          mismatches++;
          if (mismatches <= 10) begin
            $display("tb_sova: cycle %0d: valid %b bit %b rel %02h start %b busy %b, expected %03h",
                     c, dec_valid, dec_bit, dec_rel, dec_sector_start, busy, expected[c]);
          end
        end
      end

      // Inputs of this cycle
      rst = stimulus[c][138];
      data_flag = stimulus[c][137];
      first_flag = stimulus[c][136];
      cfg.rel_scale = stimulus[c][135:128];
      word = stimulus[c][127:64];
      rel_metric = stimulus[c][63:0];
      if (rst) begin
        reset_seen = 1'b1;
      end
    end

    $display("tb_sova: %0d of %0d cycles compared", compared, cycles);
    $display("%0d passed, %0d failed", compared - mismatches, mismatches);
    if (compared == 0) begin
      $fatal(1, "tb_sova: the vectors never reset the unit");
    end
    if (mismatches != 0) begin
      $fatal(1, "tb_sova: %0d mismatching cycles", mismatches);
    end
    $finish;
  end

endmodule
