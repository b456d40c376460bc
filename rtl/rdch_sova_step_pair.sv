// Two backward add-min steps of the soft-output pass, from time t to time t-2.
module rdch_sova_step_pair (
  input  logic [7:0][7:0] cost,          // costs at time t
  input  logic [63:0] newer_word,        // ACS word of step t
  input  logic [63:0] older_word,        // ACS word of step t-1
  output logic [7:0][8:0] middle_cost,   // costs at time t-1, not saturated
  output logic [7:0][8:0] end_cost       // costs at time t-2, not saturated
);

  // FIRST STEP
  // State a at t-1 reaches a/2 and a/2+4 at t. A branch costs the metric difference of the
  // state it enters unless a is that state's survivor.
  logic [7:0][6:0] first_low_penalty;
  logic [7:0][6:0] first_high_penalty;
  logic [7:0] first_low_wins;

  for (genvar a = 0; a < 8; a++) begin : g_middle
    localparam int LOW = a / 2;
    localparam int HIGH = a / 2 + 4;
    localparam logic PARITY = 1'(a % 2);

    logic [8:0] via_low;
    logic [8:0] via_high;
    logic [9:0] margin;

    assign first_low_penalty[a] = (newer_word[LOW] == PARITY) ? 7'd0 : newer_word[8+7*LOW +: 7];
    assign first_high_penalty[a] = (newer_word[HIGH] == PARITY) ? 7'd0 : newer_word[8+7*HIGH +: 7];

    assign via_low = 9'(cost[LOW]) + 9'(first_low_penalty[a]);
    assign via_high = 9'(cost[HIGH]) + 9'(first_high_penalty[a]);
    assign margin = 10'(cost[LOW]) - 10'(cost[HIGH]) + 10'(first_low_penalty[a]) - 10'(first_high_penalty[a]);

    assign first_low_wins[a] = margin[9];
    assign middle_cost[a] = margin[9] ? via_low : via_high;
  end

  // SECOND STEP
  // The four two-step paths from q are summed straight from the costs at time t, and all four
  // low-against-high compares run beside the first step's compare, which then only selects among
  // finished results. A path is named by its successor at t-1 and then by the one at t.
  for (genvar q = 0; q < 8; q++) begin : g_end
    localparam int LOW = q / 2;
    localparam int HIGH = q / 2 + 4;
    localparam logic PARITY = 1'(q % 2);

    logic [6:0] low_penalty;
    logic [6:0] high_penalty;
    logic [8:0] path_low_low;
    logic [8:0] path_low_high;
    logic [8:0] path_high_low;
    logic [8:0] path_high_high;
    logic [3:0] below;
    logic [8:0] via_low;
    logic [8:0] via_high;
    logic low_wins;

    assign low_penalty = (older_word[LOW] == PARITY) ? 7'd0 : older_word[8+7*LOW +: 7];
    assign high_penalty = (older_word[HIGH] == PARITY) ? 7'd0 : older_word[8+7*HIGH +: 7];

    assign path_low_low = 9'(cost[LOW/2]) + 9'(first_low_penalty[LOW]) + 9'(low_penalty);
    assign path_low_high = 9'(cost[LOW/2+4]) + 9'(first_high_penalty[LOW]) + 9'(low_penalty);
    assign path_high_low = 9'(cost[HIGH/2]) + 9'(first_low_penalty[HIGH]) + 9'(high_penalty);
    assign path_high_high = 9'(cost[HIGH/2+4]) + 9'(first_high_penalty[HIGH]) + 9'(high_penalty);

    assign below[0] = (path_low_low < path_high_low);
    assign below[1] = (path_low_low < path_high_high);
    assign below[2] = (path_low_high < path_high_low);
    assign below[3] = (path_low_high < path_high_high);

    assign via_low = first_low_wins[LOW] ? path_low_low : path_low_high;
    assign via_high = first_low_wins[HIGH] ? path_high_low : path_high_high;
    assign low_wins = below[{~first_low_wins[LOW], ~first_low_wins[HIGH]}];

    assign end_cost[q] = low_wins ? via_low : via_high;
  end

endmodule
