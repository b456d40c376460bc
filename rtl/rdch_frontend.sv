// Front end of one reader: sample window, interpolator, timing loop, gain and offset loops.
module rdch_frontend (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  rdch_pkg::cfg_t cfg,
  input  rdch_pkg::mode_t mode,
  input  logic [6:0] afe_sample,
  input  logic [6:0] replay_sample,
  input  logic signed [8:0] p_own,
  input  logic early_bit,
  input  logic early_next,  // early_bit of the next cycle
  input  logic clear_sticky,
  output logic signed [7:0] z,
  output logic [6:0] sample_q,
  output logic [5:0] afe_gain,
  output logic [5:0] afe_offset,
  output logic lock_lost,
  output logic [1:0] window_offset,
  output logic [4:0] phase
);

  // SAMPLE WINDOW
  logic [7:0][6:0] window;  // position 0 is the input register

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
    end else begin
      window[0] <= mode.replay ? replay_sample : afe_sample;
      window[7:1] <= window[6:0];
    end
  end

  assign sample_q = window[0];

  // DETECTOR ALIGNMENT
  // The early decision for p_own of cycle n arrives in cycle n + 3.
  logic signed [8:0] p_delay1;
  logic signed [8:0] p_delay2;
  logic early_prev;

  always_ff @(posedge clk) begin
    if (rst) begin
      p_delay1 <= '0;
      p_delay2 <= '0;
      early_prev <= 1'b0;
    end else begin
      p_delay1 <= p_own;
      p_delay2 <= p_delay1;
      early_prev <= early_bit;
    end
  end

  // INTERPOLATOR
  rdch_frontend_interp u_interp (
    .clk(clk),
    .rst(rst),
    .window(window),
    .window_offset(window_offset),
    .phase(phase),
    .z(z)
  );

  // TIMING LOOP
  rdch_frontend_timing u_timing (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .mode(mode),
    .p_delay1(p_delay1),
    .early_bit(early_bit),
    .early_next(early_next),
    .early_prev(early_prev),
    .clear_sticky(clear_sticky),
    .window_offset(window_offset),
    .phase(phase),
    .lock_lost(lock_lost)
  );

  // GAIN AND OFFSET LOOPS
  rdch_frontend_level u_level (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .mode(mode),
    .z(z),
    .p_delay2(p_delay2),
    .early_bit(early_bit),
    .afe_gain(afe_gain),
    .afe_offset(afe_offset)
  );

endmodule
