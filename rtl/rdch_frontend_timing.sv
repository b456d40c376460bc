// Mueller-Muller timing-error detector, loop filter and phase register of one reader.
module rdch_frontend_timing (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  rdch_pkg::cfg_t cfg,
  input  rdch_pkg::mode_t mode,
  input  logic signed [8:0] p_delay1,
  input  logic early_bit,
  input  logic early_next,  // early_bit of the next cycle
  input  logic early_prev,
  input  logic clear_sticky,
  output logic [1:0] window_offset,
  output logic [4:0] phase,
  output logic lock_lost
);

  localparam int FRACTION_W = 18;
  localparam int PHASE_W = FRACTION_W + 7;
  localparam int PRODUCT_W = 17;
  localparam int ERROR_W = 18;
  localparam int SHIFTED_W = ERROR_W + 15;
  localparam int PROPORTIONAL_W = 26;
  localparam int INCREMENT_W = 27;
  localparam int INTEGRATOR_W = 26;
  localparam int INTEGRATOR_EXTRA = 12;
  localparam logic [PHASE_W-1:0] PHASE_START = PHASE_W'(48) << FRACTION_W;  // offset 1, phase 16
  localparam logic [PHASE_W-1:0] PHASE_MAX = (PHASE_W'(96) << FRACTION_W) - 1'b1;

  // TARGET PRODUCTS
  logic signed [PRODUCT_W-1:0] g0_product;
  logic signed [PRODUCT_W-1:0] g1_product;
  logic signed [PRODUCT_W-1:0] g0_product_prev;
  logic signed [PRODUCT_W-1:0] g1_product_prev;

  always_ff @(posedge clk) begin
    if (rst) begin
      g0_product <= '0;
      g1_product <= '0;
      g0_product_prev <= '0;
      g1_product_prev <= '0;
    end else begin
      g0_product <= cfg.g0 * p_delay1;
      g1_product <= cfg.g1 * p_delay1;
      g0_product_prev <= g0_product;
      g1_product_prev <= g1_product;
    end
  end

  // PARTIAL ERROR
  // Every term of the detector except the newest decision is summed one cycle early.
  logic signed [ERROR_W-1:0] difference;
  logic signed [ERROR_W-1:0] newest_term;
  logic signed [ERROR_W-1:0] older_term;
  logic signed [ERROR_W-1:0] partial;

  always_comb begin
    difference = ERROR_W'(g1_product_prev) - ERROR_W'(g0_product);
    newest_term = early_bit ? difference : -difference;
    older_term = early_prev ? ERROR_W'(g1_product) : -ERROR_W'(g1_product);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial <= '0;
    end else begin
      partial <= newest_term - older_term;
    end
  end

  // NEWEST TERM
  // The newest decision's term is signed in the best-state stage, as the decision is made, from the copy
  // of the g0 product that the next cycle pairs with it.
  logic signed [ERROR_W-1:0] newest_product;

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_product <= '0;
    end else begin
      newest_product <= early_next ? ERROR_W'(g0_product_prev) : -ERROR_W'(g0_product_prev);
    end
  end

  // DETECTOR AND LOOP FILTER
  logic [3:0] kp;
  logic [3:0] ki;
  logic signed [ERROR_W-1:0] error;
  logic signed [SHIFTED_W-1:0] proportional_full;
  logic signed [SHIFTED_W-1:0] increment_full;
  logic signed [PROPORTIONAL_W-1:0] proportional_next;
  logic signed [INCREMENT_W-1:0] increment_next;

  always_comb begin
    kp = mode.acq ? cfg.kp_acq : cfg.kp_trk;
    ki = mode.acq ? cfg.ki_acq : cfg.ki_trk;
    error = partial + newest_product;
    proportional_full = SHIFTED_W'(error) <<< (4'd15 - kp);
    increment_full = SHIFTED_W'(error) <<< (4'd15 - ki);

    if (proportional_full[SHIFTED_W-1:PROPORTIONAL_W-1] != '0 && proportional_full[SHIFTED_W-1:PROPORTIONAL_W-1] != '1) begin
      proportional_next = {proportional_full[SHIFTED_W-1], {(PROPORTIONAL_W - 1){~proportional_full[SHIFTED_W-1]}}};
    end else begin
      proportional_next = proportional_full[PROPORTIONAL_W-1:0];
    end

    if (increment_full[SHIFTED_W-1:INCREMENT_W-1] != '0 && increment_full[SHIFTED_W-1:INCREMENT_W-1] != '1) begin
      increment_next = {increment_full[SHIFTED_W-1], {(INCREMENT_W - 1){~increment_full[SHIFTED_W-1]}}};
    end else begin
      increment_next = increment_full[INCREMENT_W-1:0];
    end
  end

  // PHASE AND INTEGRATOR UPDATE
  // Adding integrator bit 11 as a carry rounds the integrator term half up.
  logic signed [PROPORTIONAL_W-1:0] proportional;
  logic signed [INCREMENT_W-1:0] increment;
  logic signed [INTEGRATOR_W-1:0] integrator;
  logic [PHASE_W-1:0] phase_acc;
  logic signed [INTEGRATOR_W-INTEGRATOR_EXTRA-1:0] integrator_term;
  logic signed [PHASE_W+1:0] phase_sum;
  logic under;
  logic over;
  logic [PHASE_W-1:0] phase_next;
  logic signed [INCREMENT_W:0] integrator_sum;
  logic signed [INTEGRATOR_W-1:0] integrator_next;

  always_comb begin
    integrator_term = integrator[INTEGRATOR_W-1:INTEGRATOR_EXTRA];
    phase_sum = signed'({2'b00, phase_acc}) + (PHASE_W + 2)'(proportional) + (PHASE_W + 2)'(integrator_term) + (PHASE_W + 2)'(integrator[INTEGRATOR_EXTRA-1]);
    under = phase_sum[PHASE_W+1];
    over = !under && (phase_sum[PHASE_W:0] > (PHASE_W + 1)'(PHASE_MAX));
    if (under) begin
      phase_next = '0;
    end else if (over) begin
      phase_next = PHASE_MAX;
    end else begin
      phase_next = phase_sum[PHASE_W-1:0];
    end

    integrator_sum = (INCREMENT_W + 1)'(integrator) + (INCREMENT_W + 1)'(increment);
    if (integrator_sum[INCREMENT_W:INTEGRATOR_W-1] != '0 && integrator_sum[INCREMENT_W:INTEGRATOR_W-1] != '1) begin
      integrator_next = {integrator_sum[INCREMENT_W], {(INTEGRATOR_W - 1){~integrator_sum[INCREMENT_W]}}};
    end else begin
      integrator_next = integrator_sum[INTEGRATOR_W-1:0];
    end
  end

  // LOOP REGISTERS
  // These hold while the sector is idle, through the clock gate.
  logic loop_clk;

  rdch_clock_gate u_loop_gate (
    .clk(clk),
    .enable(rst | mode.restart | mode.run),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (rst || mode.restart) begin
      proportional <= '0;
      increment <= '0;
      integrator <= '0;
      phase_acc <= PHASE_START;
    end else begin
      proportional <= proportional_next;
      increment <= increment_next;
      integrator <= integrator_next;
      phase_acc <= phase_next;
    end
  end

  assign window_offset = phase_acc[PHASE_W-1:PHASE_W-2];
  assign phase = phase_acc[PHASE_W-3:FRACTION_W];

  // LOSS OF LOCK
  always_ff @(posedge clk) begin
    if (rst) begin
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= (lock_lost & ~clear_sticky) | (mode.run & ~mode.restart & (under | over));
    end
  end

endmodule
