// Saturating sign step of one code integrator.
module rdch_frontend_level_step (
  input  logic [21:0] acc,
  input  logic [3:0] shift,
  input  logic up,
  input  logic down,
  output logic [21:0] acc_next
);

  logic [15:0] step;
  logic [22:0] raised;
  logic [22:0] lowered;

  always_comb begin
    step = 16'd1 << shift;
    raised = 23'(acc) + 23'(step);
    lowered = 23'(acc) - 23'(step);
    if (up) begin
      acc_next = raised[22] ? '1 : raised[21:0];
    end else if (down) begin
      acc_next = lowered[22] ? '0 : lowered[21:0];
    end else begin
      acc_next = acc;
    end
  end

endmodule
