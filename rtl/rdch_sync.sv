// Joint sync-mark correlator over the interpolator outputs of both readers.
module rdch_sync (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic enable,
  input  logic [31:0][1:0] sync_template,
  input  logic signed [15:0] sync_threshold,
  input  logic signed [7:0] z0,
  input  logic signed [7:0] z1,
  output logic hit
);

  // CLOCK GATE
  logic gated_clk;

  rdch_clock_gate u_gate (
    .clk(clk),
    .enable(rst | enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // READER SUM LINE
  // Both readers see the same template at the same position, so one correlation of z0 + z1
  // equals the sum of the two correlations. Position 31 is the newest sum, position 0 the oldest.
  logic signed [8:0] reader_sum;
  logic [30:0][8:0] sum_line;
  logic [31:0][8:0] position;

  assign position = {reader_sum, sum_line};

  // TERMS AND GROUP SUMS
  // A -1 position adds the ones' complement of the sum, and the count of such positions in the
  // group completes the negation, so no term needs its own incrementer
  function automatic logic [9:0] term(input logic [1:0] code, input logic [8:0] value);
    term = ({value[8], value} ^ {10{code[1]}}) & {10{code[0]}};
  endfunction

  logic [3:0][12:0] group_sum;
  logic [3:0][12:0] group_next;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic signed [12:0] sum;
      logic [3:0] negatives;
      sum = '0;
      negatives = '0;
      for (int offset = 0; offset < 8; offset++) begin
        sum = sum + 13'(signed'(term(sync_template[8 * group + offset], position[8 * group + offset])));
        negatives = negatives + 4'(sync_template[8 * group + offset] == 2'b11);
      end
      group_next[group] = sum + 13'(negatives);
    end
  end

  // TOTAL AND THRESHOLD
  logic signed [14:0] total;
  logic signed [14:0] total_next;
  logic signed [15:0] total_wide;

  always_comb begin
    total_next = '0;
    for (int group = 0; group < 4; group++) begin
      total_next = total_next + 15'(signed'(group_sum[group]));
    end
  end

  assign total_wide = 16'(total);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      reader_sum <= '0;
      sum_line <= '0;
      group_sum <= '0;
      total <= '0;
      hit <= 1'b0;
    end else begin
      reader_sum <= 9'(z0) + 9'(z1);
      sum_line <= {reader_sum, sum_line[30:1]};
      group_sum <= group_next;
      total <= total_next;
      hit <= total_wide >= sync_threshold;
    end
  end

endmodule
