// Data and first-bit flags carried to the output by a queue of flag changes, and the busy level.
module rdch_sova_flags (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [8:0] phase,        // free-running cycle count of the unit
  input  logic data_flag,
  input  logic first_flag,
  output logic valid_next,         // value that valid takes at this edge
  output logic valid,
  output logic sector_start,
  output logic busy
);

  localparam logic [8:0] FLAG_DELAY = 9'd389;
  localparam logic [8:0] BUSY_HOLD = 9'd389;

  // CHANGE DETECTION
  logic [1:0] level;
  logic change;

  assign change = ({data_flag, first_flag} != level);

  always_ff @(posedge clk) begin
    if (rst) begin
      level <= 2'b00;
    end else begin
      level <= {data_flag, first_flag};
    end
  end

  // CHANGE QUEUE
  // Each entry holds the phase at which it leaves and the flag pair from then on
  logic [7:0][10:0] queue;
  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic pop;
  logic push;
  logic [10:0] head_entry;

  assign head_entry = queue[head];
  assign pop = (count != 4'd0) & (head_entry[10:2] == phase);
  assign push = change & ((count != 4'd8) | pop);

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [10:0] entry_q;

    assign entry_enable = rst | (push & (tail == 3'(e)));

    rdch_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_q <= '0;
      end else begin
        entry_q <= {phase + FLAG_DELAY, data_flag, first_flag};
      end
    end

    assign queue[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + 3'(pop);
      tail <= tail + 3'(push);
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // OUTPUT FLAGS
  assign valid_next = pop ? head_entry[1] : valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      sector_start <= 1'b0;
    end else if (pop) begin
      valid <= head_entry[1];
      sector_start <= head_entry[0];
    end
  end

  // BUSY
  // The last data step to enter is the last to leave, so one count covers every step in flight
  logic [8:0] busy_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      busy_count <= '0;
    end else if (data_flag) begin
      busy <= 1'b1;
      busy_count <= BUSY_HOLD;
    end else begin
      busy <= (busy_count != 9'd0);
      busy_count <= busy_count - 9'(busy_count != 9'd0);
    end
  end

endmodule
