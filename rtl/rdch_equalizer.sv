// Two-reader adaptive equalizer with sign-sign LMS on one coefficient per cycle.
module rdch_equalizer #(
  parameter int EQ_TAPS = 10
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  rdch_pkg::cfg_t cfg,
  input  rdch_pkg::mode_t mode,
  input  logic [1:0][EQ_TAPS-1:0][9:0] cfg_coef,
  input  logic signed [7:0] z0,
  input  logic signed [7:0] z1,
  input  logic early_bit,
  output logic signed [8:0] p0,
  output logic signed [8:0] p1,
  output logic [1:0][EQ_TAPS-1:0][9:0] coef_now
);

  localparam int ADAPTED_PER_READER = EQ_TAPS - 2;
  localparam int ADAPTED = 2 * ADAPTED_PER_READER;
  localparam int POINTER_W = (ADAPTED > 16) ? 5 : 4;
  localparam int LINE_DEPTH = EQ_TAPS + 4;

  // A sign is kept as {negative, nonzero}
  localparam logic [1:0] SIGN_ZERO = 2'b00;

  // CHAINS
  rdch_equalizer_chain #(
    .EQ_TAPS(EQ_TAPS)
  ) u_chain0 (
    .clk(clk),
    .rst(rst),
    .z(z0),
    .coef(coef_now[0]),
    .p(p0)
  );

  rdch_equalizer_chain #(
    .EQ_TAPS(EQ_TAPS)
  ) u_chain1 (
    .clk(clk),
    .rst(rst),
    .z(z1),
    .coef(coef_now[1]),
    .p(p1)
  );

  // ERROR SIGN PIPELINE
  // y(n) is held in cycle n + 1 and its four candidate error signs in n + 2. The decision of
  // step n - 1 keeps two of them for n + 3 and that of step n picks the sign for n + 4.
  logic signed [9:0] y_sum;
  logic signed [9:0] level [2][2];
  logic [1:0][1:0][1:0] candidate_next;
  logic [1:0][1:0][1:0] candidate;
  logic [1:0][1:0] half;
  logic [1:0] error_sign;

  assign level[1][1] = 10'(cfg.g0) + 10'(cfg.g1);
  assign level[1][0] = 10'(cfg.g0) - 10'(cfg.g1);
  assign level[0][1] = 10'(cfg.g1) - 10'(cfg.g0);
  assign level[0][0] = -10'(cfg.g0) - 10'(cfg.g1);

  always_ff @(posedge clk) begin
    if (rst) begin
      y_sum <= '0;
    end else begin
      y_sum <= 10'(p0) + 10'(p1);
    end
  end

  for (genvar newest = 0; newest < 2; newest++) begin : g_newest
    for (genvar previous = 0; previous < 2; previous++) begin : g_previous
      logic signed [10:0] error;

      assign error = 11'(y_sum) - 11'(level[newest][previous]);
      assign candidate_next[newest][previous] = {error[10], error != 0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate <= '0;
      half <= '0;
      error_sign <= SIGN_ZERO;
    end else begin
      candidate <= candidate_next;
      half[0] <= candidate[0][early_bit];
      half[1] <= candidate[1][early_bit];
      error_sign <= half[early_bit];
    end
  end

  // REGRESSOR LINES
  logic [1:0][LINE_DEPTH:1][1:0] regressor;

  always_ff @(posedge clk) begin
    if (rst) begin
      regressor <= '0;
    end else begin
      regressor[0][1] <= {z0[7], z0 != 0};
      regressor[1][1] <= {z1[7], z1 != 0};
      regressor[0][LINE_DEPTH:2] <= regressor[0][LINE_DEPTH-1:1];
      regressor[1][LINE_DEPTH:2] <= regressor[1][LINE_DEPTH-1:1];
    end
  end

  // UPDATE ROTATION
  logic update;
  logic [POINTER_W-1:0] pointer;

  assign update = mode.run & ~mode.acq & cfg.adapt_en;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (mode.restart) begin
      pointer <= '0;
    end else if (update) begin
      if (pointer == POINTER_W'(ADAPTED - 1)) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  // ADAPTED COEFFICIENTS
  // Entry i of the rotation is reader i / (EQ_TAPS - 2), skipping taps 2 and 3.
  logic signed [15:0] adapted_store [ADAPTED];
  logic [1:0] adapted_regressor [ADAPTED];
  logic signed [15:0] selected_store;
  logic [1:0] selected_regressor;
  logic step_negative;
  logic step_nonzero;
  logic signed [16:0] step_size;
  logic signed [16:0] stepped;
  logic signed [15:0] next_store;

  assign selected_store = adapted_store[pointer];
  assign selected_regressor = adapted_regressor[pointer];
  assign step_negative = error_sign[1] ^ selected_regressor[1];
  assign step_nonzero = error_sign[0] & selected_regressor[0];
  assign step_size = 17'sd1 <<< cfg.lms_shift;
  assign stepped = step_negative ? 17'(selected_store) + step_size : 17'(selected_store) - step_size;

  always_comb begin
    if (!step_nonzero) begin
      next_store = selected_store;
    end else if (stepped > 32767) begin
      next_store = 16'sh7fff;
    end else if (stepped < -32768) begin
      next_store = -16'sh8000;
    end else begin
      next_store = stepped[15:0];
    end
  end

  for (genvar i = 0; i < ADAPTED; i++) begin : g_adapted
    localparam int READER = i / ADAPTED_PER_READER;
    localparam int POSITION = i % ADAPTED_PER_READER;
    localparam int TAP = (POSITION < 2) ? POSITION : POSITION + 2;

    logic tap_enable;
    logic tap_clk;
    logic signed [15:0] store;

    assign tap_enable = rst | mode.restart | (update & (pointer == POINTER_W'(i)));

    rdch_clock_gate u_gate (
      .clk(clk),
      .enable(tap_enable),
      .test_enable(scan_en),
      .gated_clk(tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (rst) begin
        store <= '0;
      end else if (mode.restart) begin
        store <= {cfg_coef[READER][TAP], 6'b0};
      end else begin
        store <= next_store;
      end
    end

    assign adapted_store[i] = store;
    assign adapted_regressor[i] = regressor[READER][TAP+5];
    assign coef_now[READER][TAP] = store[15:6];
  end

  // MAIN TAPS
  // Taps 2 and 3 of each reader are never adapted, so only the upper 10 bits of their store are kept.
  logic main_enable;
  logic main_clk;
  logic [1:0][3:2][9:0] main_coef;

  assign main_enable = rst | mode.restart;

  rdch_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_enable),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (rst) begin
      main_coef <= '0;
    end else begin
      main_coef[0] <= cfg_coef[0][3:2];
      main_coef[1] <= cfg_coef[1][3:2];
    end
  end

  assign coef_now[0][3:2] = main_coef[0];
  assign coef_now[1][3:2] = main_coef[1];

endmodule
