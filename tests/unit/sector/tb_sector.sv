// Testbench comparing rdch_sector with model vectors in every cycle.
module tb_sector;

  localparam int DEPTH = 1 << 18;
  localparam int CFG_SLOTS = 16;

  typedef struct packed {
    logic rst;
    logic fmt_read_gate;
    logic fmt_servo_gate;
    logic configured;
    logic replay_cmd;
    logic clear_sticky;
    logic sova_busy;
    logic [6:0] sample_q0;
    logic [6:0] sample_q1;
    logic [7:0] z0;
    logic [7:0] z1;
    logic [3:0] cfg_index;
  } stimulus_t;

  typedef struct packed {
    rdch_pkg::mode_t mode;
    logic [6:0] replay_sample0;
    logic [6:0] replay_sample1;
    logic data_flag;
    logic first_flag;
    logic dec_sync_found;
    logic cfg_ok;
    logic sync_found;
    logic sync_missed;
    logic replay_busy;
    logic capture_wrapped;
    logic [15:0] sector_count;
    logic [15:0] miss_count;
  } expected_t;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  stimulus_t in;
  expected_t out;
  rdch_pkg::cfg_t cfg;

  rdch_sector dut (
    .clk(clk),
    .rst(in.rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .configured(in.configured),
    .replay_cmd(in.replay_cmd),
    .clear_sticky(in.clear_sticky),
    .cfg_ok(out.cfg_ok),
    .fmt_read_gate(in.fmt_read_gate),
    .fmt_servo_gate(in.fmt_servo_gate),
    .dec_sync_found(out.dec_sync_found),
    .sample_q0(in.sample_q0),
    .sample_q1(in.sample_q1),
    .z0(in.z0),
    .z1(in.z1),
    .mode(out.mode),
    .replay_sample0(out.replay_sample0),
    .replay_sample1(out.replay_sample1),
    .sova_busy(in.sova_busy),
    .data_flag(out.data_flag),
    .first_flag(out.first_flag),
    .sync_found(out.sync_found),
    .sync_missed(out.sync_missed),
    .replay_busy(out.replay_busy),
    .capture_wrapped(out.capture_wrapped),
    .sector_count(out.sector_count),
    .miss_count(out.miss_count)
  );

  always #5 clk = ~clk;

  logic [$bits(stimulus_t)-1:0] stimulus [DEPTH];
  logic [$bits(expected_t)-1:0] expected [DEPTH];
  logic [$bits(rdch_pkg::cfg_t)-1:0] cfg_table [CFG_SLOTS];
  expected_t want;

  int cycles;
  int mismatches;
  int checked;
  string stimulus_file;
  string expected_file;
  string cfg_file;

  task automatic check(input int cycle, input string name, input logic [15:0] want, input logic [15:0] got);
    checked++;
    if (want !== got) begin
      mismatches++;
      if (mismatches <= 20) begin
        $display("MISMATCH cycle %0d %s expected %h got %h", cycle, name, want, got);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cfg=%s", cfg_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL: +stimulus, +expected, +cfg and +cycles are required");
      $fatal(1);
    end
    if (cycles < 2 || cycles > DEPTH) begin
      $display("FAIL: cycle count %0d out of range", cycles);
      $fatal(1);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $readmemh(expected_file, expected, 0, cycles - 1);
    $readmemh(cfg_file, cfg_table);

    // The first cycle is before any edge, so checks start at cycle 1
    mismatches = 0;
    checked = 0;
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      in = stimulus[cycle];
      cfg = cfg_table[in.cfg_index];
      want = expected[cycle];
      #1;
      if (cycle > 0) begin
        check(cycle, "mode", 16'(want.mode), 16'(out.mode));
        check(cycle, "replay_sample0", 16'(want.replay_sample0), 16'(out.replay_sample0));
        check(cycle, "replay_sample1", 16'(want.replay_sample1), 16'(out.replay_sample1));
        check(cycle, "data_flag", 16'(want.data_flag), 16'(out.data_flag));
        check(cycle, "first_flag", 16'(want.first_flag), 16'(out.first_flag));
        check(cycle, "dec_sync_found", 16'(want.dec_sync_found), 16'(out.dec_sync_found));
        check(cycle, "cfg_ok", 16'(want.cfg_ok), 16'(out.cfg_ok));
        check(cycle, "sync_found", 16'(want.sync_found), 16'(out.sync_found));
        check(cycle, "sync_missed", 16'(want.sync_missed), 16'(out.sync_missed));
        check(cycle, "replay_busy", 16'(want.replay_busy), 16'(out.replay_busy));
        check(cycle, "capture_wrapped", 16'(want.capture_wrapped), 16'(out.capture_wrapped));
        check(cycle, "sector_count", want.sector_count, out.sector_count);
        check(cycle, "miss_count", want.miss_count, out.miss_count);
      end
      @(negedge clk);
    end

    $display("checked %0d values in %0d cycles, %0d mismatches", checked, cycles, mismatches);
    if (mismatches == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1);
    end
  end

endmodule
