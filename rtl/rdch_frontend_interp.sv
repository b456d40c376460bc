// Six-tap interpolator with 32 phases on the sample window.
module rdch_frontend_interp (
  input  logic clk,
  input  logic rst,
  input  logic [7:0][6:0] window,
  input  logic [1:0] window_offset,
  input  logic [4:0] phase,
  output logic signed [7:0] z
);

  localparam int SUM_W = 14;

  // COEFFICIENTS
  logic [5:0][7:0] coef;

  rdch_frontend_coef_table u_table (
    .phase(phase),
    .coef(coef)
  );

  // TAP SELECT AND PRODUCTS
  logic signed [SUM_W-1:0] product_ext [6];

  for (genvar k = 0; k < 6; k++) begin : g_tap
    // Product widths follow from the coefficient range of each tap.
    localparam int PRODUCT_W = (k == 2 || k == 3) ? 13 : (k == 1 || k == 4) ? 10 : 7;

    logic signed [6:0] tap;
    logic signed [14:0] full_product;
    logic signed [PRODUCT_W-1:0] product;

    always_comb begin
      if (window_offset[1]) begin
        tap = window[k + 2];
      end else if (window_offset[0]) begin
        tap = window[k + 1];
      end else begin
        tap = window[k];
      end
      full_product = tap * signed'(coef[k]);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        product <= '0;
      end else begin
        product <= full_product[PRODUCT_W-1:0];
      end
    end

    assign product_ext[k] = SUM_W'(product);
  end

  // SUM, ROUND AND SATURATE
  logic signed [SUM_W-1:0] total;
  logic signed [SUM_W-6:0] scaled;
  logic signed [7:0] z_next;

  always_comb begin
    total = product_ext[0] + product_ext[1] + product_ext[2] + product_ext[3] + product_ext[4] + product_ext[5] + SUM_W'(16);
    scaled = total[SUM_W-1:5];
    if (scaled[SUM_W-6] != scaled[7]) begin
      z_next = {scaled[SUM_W-6], {7{~scaled[SUM_W-6]}}};
    end else begin
      z_next = scaled[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      z <= '0;
    end else begin
      z <= z_next;
    end
  end

endmodule
