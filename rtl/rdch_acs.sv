// Eight-state add-compare-select with modular path metrics and the early decision of the best state.
module rdch_acs (
  input  logic clk,
  input  logic rst,
  input  logic [15:0][5:0] bm,
  output logic early_bit,
  output logic early_next,  // early_bit of the next cycle
  output logic [63:0] word,
  output logic [7:0][7:0] rel_metric
);

  logic [7:0][9:0] path_metric;

  // ADD COMPARE SELECT
  logic [7:0][9:0] metric_next;
  logic [7:0] decision_next;
  logic [7:0][6:0] difference_next;

  for (genvar s = 0; s < 8; s++) begin : g_state
    localparam int ORIGIN = (2 * s) % 8;

    logic [9:0] candidate0;
    logic [9:0] candidate1;
    logic [9:0] rising;
    logic [9:0] falling;
    logic [9:0] magnitude;

    assign candidate0 = path_metric[ORIGIN] + 10'(bm[2*s]);
    assign candidate1 = path_metric[ORIGIN+1] + 10'(bm[2*s+1]);

    // Both differences are formed in parallel so the magnitude needs no negation after the compare.
    assign rising = candidate1 - candidate0;
    assign falling = candidate0 - candidate1;
    assign decision_next[s] = rising[9];
    assign metric_next[s] = rising[9] ? candidate1 : candidate0;
    assign magnitude = rising[9] ? falling : rising;
    assign difference_next[s] = (magnitude > 127) ? 7'd127 : magnitude[6:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      path_metric <= '0;
      word <= '0;
    end else begin
      path_metric <= metric_next;
      word <= {difference_next, decision_next};
    end
  end

  // PAIRWISE COMPARISONS
  // Pair (h, l) with h > l is bit h (h - 1) / 2 + l, set when state h has the lower metric. The borrow out of the
  // two low bits of each difference is formed from the new metrics in the add-compare-select stage, where the path
  // metrics had slack to spare, and the best-state stage subtracts only the upper eight bits.
  localparam int SPLIT = 2;

  logic [27:0] low_borrow_next;
  logic [27:0] low_borrow;
  logic [27:0] ahead;

  for (genvar h = 1; h < 8; h++) begin : g_high
    for (genvar l = 0; l < h; l++) begin : g_low
      logic [9-SPLIT:0] lead;

      assign low_borrow_next[h*(h-1)/2+l] = metric_next[h][SPLIT-1:0] < metric_next[l][SPLIT-1:0];
      assign lead = path_metric[h][9:SPLIT] - path_metric[l][9:SPLIT] - (10-SPLIT)'(low_borrow[h*(h-1)/2+l]);
      assign ahead[h*(h-1)/2+l] = lead[9-SPLIT];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_borrow <= '0;
    end else begin
      low_borrow <= low_borrow_next;
    end
  end

  // BEST STATE
  // The best state is ahead of every lower state and behind no higher one, so ties go to the
  // lower index.
  logic [7:0] best;
  logic [9:0] best_metric;

  for (genvar s = 0; s < 8; s++) begin : g_best
    logic [7:0] wins;

    for (genvar a = 0; a < 8; a++) begin : g_rival
      if (a < s) begin : g_lower
        assign wins[a] = ahead[s*(s-1)/2+a];
      end else if (a > s) begin : g_higher
        assign wins[a] = ~ahead[a*(a-1)/2+s];
      end else begin : g_self
        assign wins[a] = 1'b1;
      end
    end

    assign best[s] = &wins;
  end

  always_comb begin
    best_metric = '0;
    for (int s = 0; s < 8; s++) begin
      best_metric = best_metric | ({10{best[s]}} & path_metric[s]);
    end
  end

  // RELATIVE METRICS
  logic [7:0][7:0] rel_next;

  for (genvar s = 0; s < 8; s++) begin : g_relative
    logic [9:0] offset;

    assign offset = path_metric[s] - best_metric;
    assign rel_next[s] = (offset > 255) ? 8'd255 : offset[7:0];
  end

  assign early_next = |best[7:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      early_bit <= 1'b0;
      rel_metric <= '0;
    end else begin
      early_bit <= early_next;
      rel_metric <= rel_next;
    end
  end

endmodule
