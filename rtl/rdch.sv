// Two-reader detection front end of a TDMR read channel.
module rdch #(
  parameter int EQ_TAPS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic [6:0] afe_sample0,
  input  logic [6:0] afe_sample1,
  output logic [5:0] afe_gain0,
  output logic [5:0] afe_gain1,
  output logic [5:0] afe_offset0,
  output logic [5:0] afe_offset1,

  input  logic fmt_read_gate,
  input  logic fmt_servo_gate,

  output logic dec_valid,
  output logic dec_bit,
  output logic [5:0] dec_rel,
  output logic dec_sync_found,
  output logic dec_sector_start,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import rdch_pkg::*;

  // RESETS
  logic rst;
  logic prst;

  rdch_reset_sync u_rst_clk (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst(rst)
  );

  rdch_reset_sync u_rst_pclk (
    .clk(pclk),
    .rst_n_in(presetn),
    .rst(prst)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // REGISTERS AND CROSSING
  cfg_t cfg;
  status_t status;
  logic [1:0][EQ_TAPS-1:0][9:0] cfg_coef;
  logic [1:0][EQ_TAPS-1:0][9:0] coef_now;
  logic configured;
  logic replay_cmd;
  logic clear_sticky;
  logic cfg_ok;

  // SECTOR CONTROL
  mode_t mode;
  logic [6:0] replay_sample0;
  logic [6:0] replay_sample1;
  logic data_flag;
  logic first_flag;
  logic sova_busy;

  // FRONT ENDS
  logic [6:0] sample_q0;
  logic [6:0] sample_q1;
  logic signed [7:0] z0;
  logic signed [7:0] z1;
  logic [1:0] lock_lost;
  logic [1:0][1:0] window_offset;
  logic [1:0][4:0] phase;

  // DETECTOR
  logic signed [8:0] p0;
  logic signed [8:0] p1;
  logic [15:0][5:0] bm;
  logic early_bit;
  logic early_next;
  logic [63:0] acs_word;
  logic [7:0][7:0] rel_metric;

  rdch_frontend u_fe0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .mode(mode),
    .afe_sample(afe_sample0),
    .replay_sample(replay_sample0),
    .p_own(p0),
    .early_bit(early_bit),
    .early_next(early_next),
    .clear_sticky(clear_sticky),
    .z(z0),
    .sample_q(sample_q0),
    .afe_gain(afe_gain0),
    .afe_offset(afe_offset0),
    .lock_lost(lock_lost[0]),
    .window_offset(window_offset[0]),
    .phase(phase[0])
  );

  rdch_frontend u_fe1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .mode(mode),
    .afe_sample(afe_sample1),
    .replay_sample(replay_sample1),
    .p_own(p1),
    .early_bit(early_bit),
    .early_next(early_next),
    .clear_sticky(clear_sticky),
    .z(z1),
    .sample_q(sample_q1),
    .afe_gain(afe_gain1),
    .afe_offset(afe_offset1),
    .lock_lost(lock_lost[1]),
    .window_offset(window_offset[1]),
    .phase(phase[1])
  );

  rdch_equalizer #(
    .EQ_TAPS(EQ_TAPS)
  ) u_eq (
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
    .early_next(early_next),
    .word(acs_word),
    .rel_metric(rel_metric)
  );

  rdch_sova u_sova (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .word(acs_word),
    .rel_metric(rel_metric),
    .data_flag(data_flag),
    .first_flag(first_flag),
    .dec_valid(dec_valid),
    .dec_bit(dec_bit),
    .dec_rel(dec_rel),
    .dec_sector_start(dec_sector_start),
    .busy(sova_busy)
  );

  rdch_sector u_sector (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .configured(configured),
    .replay_cmd(replay_cmd),
    .clear_sticky(clear_sticky),
    .cfg_ok(cfg_ok),
    .fmt_read_gate(fmt_read_gate),
    .fmt_servo_gate(fmt_servo_gate),
    .dec_sync_found(dec_sync_found),
    .sample_q0(sample_q0),
    .sample_q1(sample_q1),
    .z0(z0),
    .z1(z1),
    .mode(mode),
    .replay_sample0(replay_sample0),
    .replay_sample1(replay_sample1),
    .sova_busy(sova_busy),
    .data_flag(data_flag),
    .first_flag(first_flag),
    .sync_found(status.sync_found),
    .sync_missed(status.sync_missed),
    .replay_busy(status.replay_busy),
    .capture_wrapped(status.capture_wrapped),
    .sector_count(status.sector_count),
    .miss_count(status.miss_count)
  );

  // STATUS
  assign status.lock_lost = lock_lost;
  assign status.configured = configured;
  assign status.gain_code = {afe_gain1, afe_gain0};
  assign status.offset_code = {afe_offset1, afe_offset0};
  assign status.window_offset = window_offset;
  assign status.phase = phase;

  // REGISTER FILE AND CROSSING
  logic cfg_req;
  logic cfg_ack;
  logic cfg_needed;
  cfg_t cfg_held;
  logic [1:0][EQ_TAPS-1:0][9:0] coef_held;
  logic acc_req;
  logic acc_write;
  logic [5:0] acc_addr;
  logic [1:0] acc_wdata;
  logic acc_ack;
  logic [31:0] acc_rdata;

  rdch_apb_regs #(
    .EQ_TAPS(EQ_TAPS)
  ) u_apb (
    .pclk(pclk),
    .prst(prst),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_req(cfg_req),
    .cfg_held(cfg_held),
    .coef_held(coef_held),
    .cfg_ack(cfg_ack),
    .cfg_needed(cfg_needed),
    .acc_req(acc_req),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_ack(acc_ack),
    .acc_rdata(acc_rdata)
  );

  rdch_cdc #(
    .EQ_TAPS(EQ_TAPS)
  ) u_cdc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .prst(prst),
    .cfg_ok(cfg_ok),
    .status(status),
    .coef_now(coef_now),
    .cfg(cfg),
    .cfg_coef(cfg_coef),
    .configured(configured),
    .replay_cmd(replay_cmd),
    .clear_sticky(clear_sticky),
    .cfg_req(cfg_req),
    .cfg_held(cfg_held),
    .coef_held(coef_held),
    .cfg_ack(cfg_ack),
    .cfg_needed(cfg_needed),
    .acc_req(acc_req),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_ack(acc_ack),
    .acc_rdata(acc_rdata)
  );

endmodule
