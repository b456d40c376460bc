// Hard decision and scaled reliability from the backward-pass costs of one trellis time.
module rdch_sova_extract (
  input  logic clk,
  input  logic rst,
  input  logic [7:0][7:0] cost,
  input  logic [7:0] rel_scale,   // 64 is 1.0
  output logic [5:0] result       // decision in bit 5, magnitude below
);

  // DECISION AND OPPOSITE COST
  // States 0 to 3 have newest bit 0, states 4 to 7 newest bit 1
  logic zero_low;
  logic [7:0] min_low_pair0;
  logic [7:0] min_low_pair1;
  logic [7:0] min_high_pair0;
  logic [7:0] min_high_pair1;
  logic [7:0] min_low;
  logic [7:0] min_high;
  logic decision;
  logic [7:0] opposite;

  assign zero_low = (cost[0] == 8'd0) | (cost[1] == 8'd0) | (cost[2] == 8'd0) | (cost[3] == 8'd0);

  assign min_low_pair0 = (cost[1] < cost[0]) ? cost[1] : cost[0];
  assign min_low_pair1 = (cost[3] < cost[2]) ? cost[3] : cost[2];
  assign min_high_pair0 = (cost[5] < cost[4]) ? cost[5] : cost[4];
  assign min_high_pair1 = (cost[7] < cost[6]) ? cost[7] : cost[6];
  assign min_low = (min_low_pair1 < min_low_pair0) ? min_low_pair1 : min_low_pair0;
  assign min_high = (min_high_pair1 < min_high_pair0) ? min_high_pair1 : min_high_pair0;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision <= 1'b0;
      opposite <= '0;
    end else begin
      decision <= ~zero_low;
      opposite <= zero_low ? min_high : min_low;
    end
  end

  // SCALE, ROUND AND SATURATE
  logic [15:0] scaled;

  assign scaled = opposite * rel_scale + 16'd32;

  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
    end else begin
      result[5] <= decision;
      result[4:0] <= (scaled[15:11] != 5'd0) ? 5'd31 : scaled[10:6];
    end
  end

endmodule
