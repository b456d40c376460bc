// Gain and offset loops that drive the converter codes of one reader.
module rdch_frontend_level (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  rdch_pkg::cfg_t cfg,
  input  rdch_pkg::mode_t mode,
  input  logic signed [7:0] z,
  input  logic signed [8:0] p_delay2,
  input  logic early_bit,
  output logic [5:0] afe_gain,
  output logic [5:0] afe_offset
);

  localparam int ACC_W = 22;  // code in the top 6 bits
  localparam logic [ACC_W-1:0] ACC_RESET = ACC_W'(32) << (ACC_W - 6);

  // PREAMBLE ERRORS
  // The larger of two magnitudes is the preamble peak at any sampling phase.
  logic [7:0] magnitude;
  logic [7:0] magnitude_prev;
  logic [7:0] peak;

  always_comb begin
    magnitude = z[7] ? 8'(-z) : 8'(z);
    peak = (magnitude > magnitude_prev) ? magnitude : magnitude_prev;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude_prev <= '0;
    end else begin
      magnitude_prev <= magnitude;
    end
  end

  // DECISION-DIRECTED ERRORS
  // Both values of the newest decision are tried one cycle early, and early_bit picks one.
  logic [1:0] level_positive;
  logic [1:0] level_negative;
  logic [1:0] deviation_positive;
  logic [1:0] deviation_negative;

  for (genvar newest = 0; newest < 2; newest++) begin : g_hypothesis
    logic signed [9:0] level;
    logic signed [10:0] deviation;

    always_comb begin
      level = (newest != 0 ? 10'(cfg.g0) : -10'(cfg.g0)) + (early_bit ? 10'(cfg.g1) : -10'(cfg.g1));
      deviation = 11'(p_delay2) * 11'sd2 - 11'(level);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        level_positive[newest] <= 1'b0;
        level_negative[newest] <= 1'b0;
        deviation_positive[newest] <= 1'b0;
        deviation_negative[newest] <= 1'b0;
      end else begin
        level_positive[newest] <= !level[9] && (level != '0);
        level_negative[newest] <= level[9];
        deviation_positive[newest] <= !deviation[10] && (deviation != '0);
        deviation_negative[newest] <= deviation[10];
      end
    end
  end

  // UPDATE DIRECTIONS
  logic gain_up;
  logic gain_down;
  logic offset_up;
  logic offset_down;

  always_comb begin
    if (mode.acq) begin
      offset_down = !z[7] && (z != '0);
      offset_up = z[7];
      gain_down = peak > cfg.gain_ref;
      gain_up = peak < cfg.gain_ref;
    end else begin
      offset_down = deviation_positive[early_bit];
      offset_up = deviation_negative[early_bit];
      gain_down = (level_positive[early_bit] && offset_down) || (level_negative[early_bit] && offset_up);
      gain_up = (level_positive[early_bit] && offset_up) || (level_negative[early_bit] && offset_down);
    end
  end

  // CODE INTEGRATORS
  logic [ACC_W-1:0] gain_acc;
  logic [ACC_W-1:0] offset_acc;
  logic [ACC_W-1:0] gain_next;
  logic [ACC_W-1:0] offset_next;

  rdch_frontend_level_step u_gain_step (
    .acc(gain_acc),
    .shift(cfg.gain_shift),
    .up(gain_up),
    .down(gain_down),
    .acc_next(gain_next)
  );

  rdch_frontend_level_step u_offset_step (
    .acc(offset_acc),
    .shift(cfg.offset_shift),
    .up(offset_up),
    .down(offset_down),
    .acc_next(offset_next)
  );

  // The codes hold through replay and idle cycles, by the clock gate.
  logic level_clk;

  rdch_clock_gate u_level_gate (
    .clk(clk),
    .enable(rst | (mode.run & ~mode.replay)),
    .test_enable(scan_en),
    .gated_clk(level_clk)
  );

  always_ff @(posedge level_clk) begin
    if (rst) begin
      gain_acc <= ACC_RESET;
      offset_acc <= ACC_RESET;
    end else begin
      gain_acc <= gain_next;
      offset_acc <= offset_next;
    end
  end

  assign afe_gain = gain_acc[ACC_W-1:ACC_W-6];
  assign afe_offset = offset_acc[ACC_W-1:ACC_W-6];

endmodule
