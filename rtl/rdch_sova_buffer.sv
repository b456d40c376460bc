// Two alternating output buffers, filled two entries per cycle and read one entry per cycle.
module rdch_sova_buffer (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic write_enable,
  input  logic write_select,      // buffer being filled
  input  logic [5:0] write_row,   // row of entries 2r and 2r+1
  input  logic [5:0] write_even,
  input  logic [5:0] write_odd,
  input  logic read_select,
  input  logic [6:0] read_entry,
  output logic [5:0] read_data
);

  logic [5:0] entry [2][128];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar r = 0; r < 64; r++) begin : g_row
      logic row_enable;
      logic row_clk;
      logic [11:0] row_q;

      assign row_enable = rst | (write_enable & (write_select == 1'(b)) & (write_row == 6'(r)));

      rdch_clock_gate u_gate (
        .clk(clk),
        .enable(row_enable),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      always_ff @(posedge row_clk) begin
        if (rst) begin
          row_q <= '0;
        end else begin
          row_q <= {write_odd, write_even};
        end
      end

      assign entry[b][2*r] = row_q[5:0];
      assign entry[b][2*r+1] = row_q[11:6];
    end
  end

  assign read_data = entry[read_select][read_entry];

endmodule
