// Noise-predictive absolute-error branch metrics of the 16 trellis branches.
module rdch_npbm (
  input  logic clk,
  input  logic rst,
  input  rdch_pkg::cfg_t cfg,
  input  logic signed [8:0] p0,
  input  logic signed [8:0] p1,
  output logic [15:0][5:0] bm
);

  // Product of a predictor tap and an error sample. The tap is radix-4 recoded here because it is
  // a configuration value, so the digit decode stays off the data path.
  function automatic logic signed [16:0] predict(input logic [5:0] tap, input logic signed [10:0] error);
    logic [2:0] window;
    logic negative;
    logic signed [11:0] magnitude;
    logic signed [11:0] row;
    logic signed [16:0] sum;
    sum = '0;
    for (int digit = 0; digit < 3; digit++) begin
      window = {tap[2*digit+1], tap[2*digit], (digit == 0) ? 1'b0 : tap[2*digit-1]};
      negative = window[2] & ~(window[1] & window[0]);
      magnitude = (window == 3'b100 || window == 3'b011) ? 12'(error) <<< 1 : 12'(error);
      if (window == 3'b000 || window == 3'b111) begin
        row = '0;
      end else if (negative) begin
        row = ~magnitude;
      end else begin
        row = magnitude;
      end
      sum = sum + (17'(row) <<< (2 * digit)) + (17'(negative) <<< (2 * digit));
    end
    return sum;
  endfunction

  // TARGET LEVELS
  // level[b][b'] is g0 (2b - 1) + g1 (2b' - 1)
  logic signed [9:0] level [2][2];

  assign level[1][1] = 10'(cfg.g0) + 10'(cfg.g1);
  assign level[1][0] = 10'(cfg.g0) - 10'(cfg.g1);
  assign level[0][1] = 10'(cfg.g1) - 10'(cfg.g0);
  assign level[0][0] = -10'(cfg.g0) - 10'(cfg.g1);

  // ERRORS AGAINST THE FOUR TARGET LEVELS
  logic signed [10:0] error [2][2];
  logic signed [10:0] error_prev [2][2];

  // The errors and the metrics add p0 and p1 in their own trees rather than through y, to keep a
  // carry chain off the path.
  for (genvar b = 0; b < 2; b++) begin : g_newer
    for (genvar c = 0; c < 2; c++) begin : g_older
      logic signed [10:0] newer_term;
      logic signed [10:0] older_term;

      assign newer_term = (b == 1) ? -11'(cfg.g0) : 11'(cfg.g0);
      assign older_term = (c == 1) ? -11'(cfg.g1) : 11'(cfg.g1);
      assign error[b][c] = 11'(p0) + 11'(p1) + newer_term + older_term;

      always_ff @(posedge clk) begin
        if (rst) begin
          error_prev[b][c] <= '0;
        end else begin
          error_prev[b][c] <= error[b][c];
        end
      end
    end
  end

  // PREDICTION TERMS
  // Everything except 32 y is formed one cycle ahead, so the metric stage holds one add tree,
  // the magnitude and the rounding.
  logic [7:0][15:0] first;
  logic signed [16:0] second [16];

  for (genvar s = 0; s < 8; s++) begin : g_state
    localparam int B0 = (s >> 2) & 1;
    localparam int B1 = (s >> 1) & 1;
    localparam int B2 = s & 1;

    always_ff @(posedge clk) begin
      if (rst) begin
        first[s] <= '0;
      end else begin
        first[s] <= 16'(predict(cfg.pred1[s], error[B1][B2]));
      end
    end

    for (genvar d = 0; d < 2; d++) begin : g_origin
      always_ff @(posedge clk) begin
        if (rst) begin
          second[2*s+d] <= '0;
        end else begin
          second[2*s+d] <= predict(cfg.pred2[s], error_prev[B2][d]) + (17'(level[B0][B1]) <<< 5);
        end
      end
    end
  end

  // BRANCH METRICS
  for (genvar j = 0; j < 16; j++) begin : g_branch
    logic signed [17:0] distance;
    logic [16:0] folded;
    logic [16:0] magnitude;

    // |v| + 16 is formed as (v xor sign) + 16 + sign, which needs one adder.
    assign distance = (18'(p0) <<< 5) + (18'(p1) <<< 5) - 18'($signed(first[j>>1])) - 18'(second[j]);
    assign folded = distance[16:0] ^ {17{distance[17]}};
    assign magnitude = folded + (distance[17] ? 17'd17 : 17'd16);

    always_ff @(posedge clk) begin
      if (rst) begin
        bm[j] <= '0;
      end else if (magnitude[16:11] != 0) begin
        bm[j] <= 6'd63;
      end else begin
        bm[j] <= magnitude[10:5];
      end
    end
  end

endmodule
