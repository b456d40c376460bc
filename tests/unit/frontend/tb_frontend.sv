// Unit testbench of rdch_frontend against vectors written by the model.
module tb_frontend;

  import rdch_pkg::*;

  localparam int MAX_CYCLES = 1 << 17;
  localparam int STIMULUS_W = 79;
  localparam int EXPECTED_W = 36;

  logic clk;
  logic rst;
  cfg_t cfg;
  mode_t mode;
  logic [6:0] afe_sample;
  logic [6:0] replay_sample;
  logic signed [8:0] p_own;
  logic early_bit;
  logic early_next;
  logic clear_sticky;
  logic signed [7:0] z;
  logic [6:0] sample_q;
  logic [5:0] afe_gain;
  logic [5:0] afe_offset;
  logic lock_lost;
  logic [1:0] window_offset;
  logic [4:0] phase;

  rdch_frontend dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .cfg(cfg),
    .mode(mode),
    .afe_sample(afe_sample),
    .replay_sample(replay_sample),
    .p_own(p_own),
    .early_bit(early_bit),
    .early_next(early_next),
    .clear_sticky(clear_sticky),
    .z(z),
    .sample_q(sample_q),
    .afe_gain(afe_gain),
    .afe_offset(afe_offset),
    .lock_lost(lock_lost),
    .window_offset(window_offset),
    .phase(phase)
  );

  logic [STIMULUS_W-1:0] stimulus [MAX_CYCLES];
  logic [EXPECTED_W-1:0] expected [MAX_CYCLES];

  // STIMULUS
  // Fields the front end does not read are held at all ones.
  task automatic drive(input logic [STIMULUS_W-1:0] word);
    early_next = word[78];
    rst = word[77];
    mode.run = word[76];
    mode.acq = word[75];
    mode.restart = word[74];
    mode.replay = word[73];
    afe_sample = word[72:66];
    replay_sample = word[65:59];
    p_own = word[58:50];
    early_bit = word[49];
    clear_sticky = word[48];
    cfg = '1;
    cfg.gain_ref = word[47:40];
    cfg.gain_shift = word[39:36];
    cfg.offset_shift = word[35:32];
    cfg.kp_acq = word[31:28];
    cfg.ki_acq = word[27:24];
    cfg.kp_trk = word[23:20];
    cfg.ki_trk = word[19:16];
    cfg.g0 = word[15:8];
    cfg.g1 = word[7:0];
  endtask

  // CHECK
  int mismatches = 0;
  int checked = 0;

  task automatic check(input int cycle, input logic [EXPECTED_W-1:0] word);
    logic [EXPECTED_W-2:0] actual;
    actual = {z, sample_q, afe_gain, afe_offset, lock_lost, window_offset, phase};
    if (word[EXPECTED_W-1]) begin
      checked++;
      if (actual !== word[EXPECTED_W-2:0]) begin
        mismatches++;
        if (mismatches <= 20) begin
          $display("cycle %0d: z %0d/%0d sample_q %0d/%0d gain %0d/%0d offset %0d/%0d lock %0d/%0d window %0d/%0d phase %0d/%0d (actual/expected)",
                   cycle, z, $signed(word[34:27]), sample_q, word[26:20], afe_gain, word[19:14],
                   afe_offset, word[13:8], lock_lost, word[7], window_offset, word[6:5], phase, word[4:0]);
        end
      end
    end
  endtask

  // RUN
  initial begin
    string stimulus_file;
    string expected_file;
    int cycles;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +stimulus=FILE +expected=FILE +cycles=N");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "cycle count %0d out of range", cycles);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $readmemh(expected_file, expected, 0, cycles - 1);

    clk = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($isunknown(stimulus[cycle]) || $isunknown(expected[cycle])) begin
        $fatal(1, "vector line %0d missing or unreadable", cycle);
      end
      drive(stimulus[cycle]);
      #1;
      check(cycle, expected[cycle]);
      #4;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end

    $display("frontend: %0d cycles checked, %0d mismatching", checked, mismatches);
    if (mismatches != 0 || checked == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
