// Reset synchronizer: an active-low reset in, an active-high synchronous reset out.
module rdch_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
    rst <= ~second_stage;
  end

endmodule
