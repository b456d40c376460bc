// Transposed FIR chain of one reader, ending in its rounded partial-sum register.
module rdch_equalizer_chain #(
  parameter int EQ_TAPS = 10
) (
  input  logic clk,
  input  logic rst,
  input  logic signed [7:0] z,
  input  logic [EQ_TAPS-1:0][9:0] coef,
  output logic signed [8:0] p
);

  localparam int PRODUCT_W = 18;

  // Width of a sum of products, so that every chain register is exactly as wide as its range
  function automatic int sum_width(int products);
    int width;
    int reach;
    width = PRODUCT_W;
    reach = 1;
    while (reach < products) begin
      reach = reach * 2;
      width = width + 1;
    end
    return width;
  endfunction

  localparam int TOTAL_W = sum_width(EQ_TAPS);

  // Coefficient times sample plus the next register, in one adder tree. The coefficient is radix-4
  // recoded because it changes at most once per LMS rotation, so the digit decode stays off the
  // sample path.
  function automatic logic signed [TOTAL_W-1:0] multiply_add(input logic [9:0] coefficient,
                                                             input logic signed [7:0] sample,
                                                             input logic signed [TOTAL_W-1:0] addend);
    logic [2:0] window;
    logic negative;
    logic signed [8:0] magnitude;
    logic signed [8:0] row;
    logic signed [TOTAL_W-1:0] sum;
    sum = addend;
    for (int digit = 0; digit < 5; digit++) begin
      window = {coefficient[2*digit+1], coefficient[2*digit], (digit == 0) ? 1'b0 : coefficient[2*digit-1]};
      negative = window[2] & ~(window[1] & window[0]);
      magnitude = (window == 3'b100 || window == 3'b011) ? 9'(sample) <<< 1 : 9'(sample);
      if (window == 3'b000 || window == 3'b111) begin
        row = '0;
      end else if (negative) begin
        row = ~magnitude;
      end else begin
        row = magnitude;
      end
      sum = sum + (TOTAL_W'(row) <<< (2 * digit)) + (TOTAL_W'(negative) <<< (2 * digit));
    end
    return sum;
  endfunction

  // CHAIN
  // The rounding constant of the partial sum enters at the first register and rides along the
  // chain, so the last stage has no rounding add. The registers reset to it, which is a true zero.
  for (genvar k = 1; k < EQ_TAPS; k++) begin : g_stage
    localparam int W = sum_width(EQ_TAPS - k);
    localparam logic signed [W-1:0] ROUNDING = W'(128);

    logic signed [W-1:0] acc;

    if (k == EQ_TAPS - 1) begin : g_first
      always_ff @(posedge clk) begin
        if (rst) begin
          acc <= ROUNDING;
        end else begin
          acc <= W'(multiply_add(coef[k], z, TOTAL_W'(ROUNDING)));
        end
      end
    end else begin : g_inner
      always_ff @(posedge clk) begin
        if (rst) begin
          acc <= ROUNDING;
        end else begin
          acc <= W'(multiply_add(coef[k], z, TOTAL_W'(g_stage[k+1].acc)));
        end
      end
    end
  end

  // PARTIAL SUM
  logic signed [TOTAL_W-1:0] total;
  logic signed [TOTAL_W-9:0] scaled;

  assign total = multiply_add(coef[0], z, TOTAL_W'(g_stage[1].acc));
  assign scaled = total[TOTAL_W-1:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      p <= '0;
    end else if (scaled > 255) begin
      p <= 9'sd255;
    end else if (scaled < -256) begin
      p <= -9'sd256;
    end else begin
      p <= scaled[8:0];
    end
  end

endmodule
