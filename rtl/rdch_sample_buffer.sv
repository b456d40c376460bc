// Sample buffer: capture of both readers into four 256x32 macros and playback for a replay.
module rdch_sample_buffer (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [6:0] sample_q0,
  input  logic [6:0] sample_q1,
  input  logic capture,          // sample_q belongs to the capture
  input  logic capture_first,    // first sample of a capture
  input  logic capture_last,     // last sample of a capture

  input  logic replay_start,
  input  logic replay_continue,  // the replay runs in the next cycle
  input  logic replay_take,      // the slot under play_slot goes out
  output logic word_ready,
  output logic play_gate,
  output logic wrapped,
  output logic [6:0] replay_sample0,
  output logic [6:0] replay_sample1
);

  localparam logic [9:0] RING_WORDS = 10'd512;

  // CAPTURE SLOTS
  logic [1:0] slot;
  logic [1:0] current_slot;
  logic [3:0] slot_gate;
  wire [3:0][13:0] slot_sample;        // reader 1 in the upper half
  wire [3:0] slot_clk;
  logic [3:0] slot_load;
  logic write_now;

  assign current_slot = capture_first ? 2'd0 : slot;
  assign write_now = capture & ((current_slot == 2'd3) | capture_last);
  assign slot_load = {4{capture}} & (4'b0001 << current_slot);

  for (genvar slot_index = 0; slot_index < 4; slot_index++) begin : g_slot
    logic [13:0] held;

    rdch_clock_gate u_gate (
      .clk(clk),
      .enable(rst | slot_load[slot_index]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[slot_index])
    );

    always_ff @(posedge slot_clk[slot_index]) begin
      if (rst) begin
        held <= '0;
      end else begin
        held <= {sample_q1, sample_q0};
      end
    end

    assign slot_sample[slot_index] = held;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      slot_gate <= '0;
    end else if (capture) begin
      slot <= current_slot + 2'd1;
      slot_gate <= (current_slot == 2'd0) ? 4'b0001 : (slot_gate | (4'b0001 << current_slot));
    end
  end

  // CAPTURE POINTERS
  // words counts the words written since the first sample and stops at one ring
  logic [8:0] write_pointer;
  logic [8:0] start_pointer;
  logic [9:0] words;
  logic [9:0] words_base;
  logic wrapped_base;
  logic capture_clk;

  assign words_base = capture_first ? 10'd0 : words;
  assign wrapped_base = capture_first ? 1'b0 : wrapped;

  rdch_clock_gate u_capture_gate (
    .clk(clk),
    .enable(rst | capture_first | write_now),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      write_pointer <= '0;
      start_pointer <= '0;
      words <= '0;
      wrapped <= 1'b0;
    end else begin
      if (capture_first) begin
        start_pointer <= write_pointer;
      end
      if (write_now) begin
        write_pointer <= write_pointer + 9'd1;
        words <= (words_base == RING_WORDS) ? RING_WORDS : words_base + 10'd1;
        wrapped <= wrapped_base | (words_base == RING_WORDS);
      end else begin
        words <= words_base;
        wrapped <= wrapped_base;
      end
    end
  end

  // PLAYBACK READS
  // A wrapped capture plays the whole ring from its oldest word, otherwise from the start of the capture.
  // words_left counts the word of the start read too, so the start loads it without a subtraction.
  logic [8:0] read_pointer;
  logic [9:0] words_left;
  logic [8:0] read_from;
  logic [1:0] play_slot;
  logic issue;
  logic read_clk;

  assign read_from = replay_start ? (wrapped ? write_pointer : start_pointer) : read_pointer;
  assign issue = replay_start | (replay_continue & word_ready & (play_slot == 2'd1) & (words_left != 10'd1));

  rdch_clock_gate u_read_gate (
    .clk(clk),
    .enable(rst | issue),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_pointer <= '0;
      words_left <= '0;
    end else begin
      read_pointer <= read_from + 9'd1;
      if (replay_start) begin
        words_left <= wrapped ? RING_WORDS : words;
      end else begin
        words_left <= words_left - 10'd1;
      end
    end
  end

  // MACRO CONTROL
  // Reader r keeps word w in bank 2r + w[0] at address w[8:1]
  logic [7:0] address;
  logic enable_even;
  logic enable_odd;
  logic write;
  logic read_valid;
  logic read_odd;
  logic [8:0] access_pointer;
  logic address_clk;

  assign access_pointer = write_now ? write_pointer : read_from;

  rdch_clock_gate u_address_gate (
    .clk(clk),
    .enable(rst | write_now | issue),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst) begin
      address <= '0;
    end else begin
      address <= access_pointer[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_even <= 1'b0;
      enable_odd <= 1'b0;
      write <= 1'b0;
      read_valid <= 1'b0;
      read_odd <= 1'b0;
    end else begin
      enable_even <= (write_now | issue) & ~access_pointer[0];
      enable_odd <= (write_now | issue) & access_pointer[0];
      write <= write_now;
      read_valid <= (enable_even | enable_odd) & ~write;
      read_odd <= enable_odd;
    end
  end

  // MACROS
  logic [1:0][31:0] write_word;
  wire [3:0][31:0] read_data;

  assign write_word[0] = {slot_gate, slot_sample[3][6:0], slot_sample[2][6:0], slot_sample[1][6:0], slot_sample[0][6:0]};
  assign write_word[1] = {slot_gate, slot_sample[3][13:7], slot_sample[2][13:7], slot_sample[1][13:7], slot_sample[0][13:7]};

  rdch_sram_256x32 bank0 (
    .clk(clk),
    .ce_in(enable_even),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_word[0]),
    .rd_out(read_data[0])
  );

  rdch_sram_256x32 bank1 (
    .clk(clk),
    .ce_in(enable_odd),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_word[0]),
    .rd_out(read_data[1])
  );

  rdch_sram_256x32 bank2 (
    .clk(clk),
    .ce_in(enable_even),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_word[1]),
    .rd_out(read_data[2])
  );

  rdch_sram_256x32 bank3 (
    .clk(clk),
    .ce_in(enable_odd),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_word[1]),
    .rd_out(read_data[3])
  );

  // PLAYBACK
  // The macro output is valid only in the cycle after a read, so the word is taken then
  logic [31:0] word0;
  logic [27:0] word1;
  logic word_clk;

  rdch_clock_gate u_word_gate (
    .clk(clk),
    .enable(rst | read_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst) begin
      word0 <= '0;
      word1 <= '0;
    end else begin
      word0 <= read_odd ? read_data[1] : read_data[0];
      word1 <= read_odd ? read_data[3][27:0] : read_data[2][27:0];
    end
  end

  logic [3:0] word_gate;

  assign word_gate = word0[31:28];
  assign play_gate = word_gate[play_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      word_ready <= 1'b0;
      play_slot <= '0;
      replay_sample0 <= '0;
      replay_sample1 <= '0;
    end else begin
      word_ready <= replay_continue & (read_valid | (word_ready & (play_slot != 2'd3)));
      play_slot <= (replay_continue & word_ready) ? play_slot + 2'd1 : 2'd0;
      replay_sample0 <= replay_take ? word0[7 * play_slot +: 7] : 7'd0;
      replay_sample1 <= replay_take ? word1[7 * play_slot +: 7] : 7'd0;
    end
  end

endmodule
