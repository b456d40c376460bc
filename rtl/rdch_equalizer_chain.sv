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

  // PRODUCTS
  logic signed [PRODUCT_W-1:0] product [EQ_TAPS];

  for (genvar k = 0; k < EQ_TAPS; k++) begin : g_product
    assign product[k] = signed'(coef[k]) * z;
  end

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
          acc <= product[k] + ROUNDING;
        end
      end
    end else begin : g_inner
      always_ff @(posedge clk) begin
        if (rst) begin
          acc <= ROUNDING;
        end else begin
          acc <= g_stage[k+1].acc + product[k];
        end
      end
    end
  end

  // PARTIAL SUM
  logic signed [TOTAL_W-1:0] total;
  logic signed [TOTAL_W-9:0] scaled;

  assign total = g_stage[1].acc + product[0];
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
