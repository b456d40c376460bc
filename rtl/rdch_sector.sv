// Sector control: gates, sync search, replay sequencing, mode record and data flags.
module rdch_sector (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  rdch_pkg::cfg_t cfg,
  input  logic configured,
  input  logic replay_cmd,
  input  logic clear_sticky,
  output logic cfg_ok,

  input  logic fmt_read_gate,
  input  logic fmt_servo_gate,
  output logic dec_sync_found,

  input  logic [6:0] sample_q0,
  input  logic [6:0] sample_q1,
  input  logic signed [7:0] z0,
  input  logic signed [7:0] z1,
  output rdch_pkg::mode_t mode,
  output logic [6:0] replay_sample0,
  output logic [6:0] replay_sample1,

  input  logic sova_busy,
  output logic data_flag,
  output logic first_flag,

  output logic sync_found,
  output logic sync_missed,
  output logic replay_busy,
  output logic capture_wrapped,
  output logic [15:0] sector_count,
  output logic [15:0] miss_count
);

  // Last sample of the mark to the hit register: 5 to z at the middle offset, 4 in the correlator
  localparam logic [10:0] MARK_TO_HIT = 11'd9;
  localparam int LINE_DEPTH = 9;

  // GATES
  logic read_gate_q;
  logic servo_gate_q;
  logic gate;
  logic gate_rise;
  logic effective;
  logic rise;
  logic abort;
  logic live;
  logic live_start;
  logic live_next;
  logic replaying;
  logic replay_valid;

  assign effective = read_gate_q & ~servo_gate_q;
  assign rise = effective & ~gate;
  assign abort = rise & (replaying | replay_valid);
  assign live_start = gate_rise;
  assign live_next = gate & (live | live_start);

  // rst leaves the effective gate high, so a gate held through the reset is no rise. A rise counts only with a
  // configuration landed before its cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_gate_q <= 1'b1;
      servo_gate_q <= 1'b0;
      gate <= 1'b1;
      gate_rise <= 1'b0;
      live <= 1'b0;
    end else begin
      read_gate_q <= fmt_read_gate;
      servo_gate_q <= fmt_servo_gate;
      gate <= effective;
      gate_rise <= rise & configured;
      live <= live_next;
    end
  end

  // REPLAY SEQUENCING
  logic pending;
  logic word_ready;
  logic play_gate;
  logic wrapped;
  logic stream_end;
  logic replay_start;
  logic replaying_next;
  logic take;
  logic have_capture;
  logic command;
  logic miss_request;
  logic pending_next;

  assign stream_end = word_ready ? ~play_gate : replay_valid;
  assign replay_start = pending & ~effective & ~gate & ~live & ~replaying;
  assign replaying_next = replay_start | (replaying & ~abort & ~stream_end);
  assign take = replaying & ~abort & word_ready & play_gate;

  // SECTOR START
  logic run_next;
  logic replay_first;
  logic start_next;
  logic searchable;
  logic wrapped_first;
  logic continuing;

  assign run_next = live_next | (replay_valid & ~abort);
  assign replay_first = replay_valid & ~abort & ~mode.run;
  assign start_next = live_start | replay_first;
  assign searchable = live_start | (replay_first & ~wrapped);
  assign wrapped_first = replay_first & wrapped;
  assign continuing = run_next & ~start_next;

  // SEARCH WINDOW
  logic [10:0] count;
  logic [10:0] count_next;
  logic [10:0] window_open;
  logic [10:0] window_close;
  logic search;
  logic search_next;
  logic window;
  logic hit;
  logic accepted;
  logic found;
  logic closing;
  logic miss;
  logic acq_next;
  logic count_clk;

  assign count_next = count + 11'd1;
  assign window_open = cfg.acq_len + MARK_TO_HIT;
  assign window_close = cfg.acq_len + cfg.search_len + MARK_TO_HIT;
  assign accepted = window & hit;
  assign found = accepted & ~abort;
  assign closing = count_next == window_close;
  assign miss = search & ~accepted & ~abort & (closing | ~continuing);
  assign search_next = start_next ? searchable : (search & ~found & ~miss & continuing);
  assign acq_next = start_next ? (searchable & (cfg.acq_len != '0)) : (mode.acq & continuing & (count_next != cfg.acq_len));

  rdch_clock_gate u_count_gate (
    .clk(clk),
    .enable(rst | start_next | mode.acq | search),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= start_next ? 11'd0 : count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search <= 1'b0;
      window <= 1'b0;
    end else begin
      search <= search_next;
      window <= ~start_next & search_next & (window | (count_next == window_open)) & ~closing;
    end
  end

  // REPLAY REQUESTS
  // A rise drops a waiting replay because the new sector overwrites the capture
  assign command = replay_cmd & ~replaying & ~replay_start & have_capture;
  assign miss_request = miss & live & ~rise & cfg.miss_replay_en;
  assign pending_next = (pending & ~replay_start & ~rise) | command | miss_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      replaying <= 1'b0;
      replay_valid <= 1'b0;
      have_capture <= 1'b0;
    end else begin
      pending <= pending_next;
      replaying <= replaying_next;
      replay_valid <= take;
      have_capture <= have_capture | live_start;
    end
  end

  // MODE
  // replay also covers the cycle before the first replayed sample, where the front end selects it
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= '0;
    end else begin
      mode.run <= run_next;
      mode.acq <= acq_next;
      mode.restart <= searchable;
      mode.replay <= (take | replay_valid) & ~abort;
    end
  end

  // CAPTURE CONTROL
  logic capturing;
  logic capturing_next;
  logic capture_last;
  logic capture_first;

  assign capturing_next = live_next & (live_start | (capturing & ~miss));
  assign capture_last = capturing & ~capturing_next;
  assign capture_first = capturing & mode.restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      capturing <= 1'b0;
    end else begin
      capturing <= capturing_next;
    end
  end

  // DATA FLAGS
  // The lines carry each sample's sector state to the cycle of its ACS word
  logic [LINE_DEPTH-1:0] run_line;
  logic [LINE_DEPTH-1:0] first_line;
  logic [LINE_DEPTH-1:0] wrapped_line;
  logic wrapped_start;
  logic found_delay;
  logic found_level;
  logic data_start;
  logic found_now;

  assign data_start = found_delay | wrapped_line[LINE_DEPTH-1];
  assign found_now = (found_level & ~first_line[LINE_DEPTH-1]) | data_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_line <= '0;
      first_line <= '0;
      wrapped_line <= '0;
      wrapped_start <= 1'b0;
      found_delay <= 1'b0;
      found_level <= 1'b0;
      data_flag <= 1'b0;
      first_flag <= 1'b0;
    end else begin
      run_line <= {run_line[LINE_DEPTH-2:0], mode.run};
      first_line <= {first_line[LINE_DEPTH-2:0], mode.restart};
      wrapped_line <= {wrapped_line[LINE_DEPTH-2:0], wrapped_start};
      wrapped_start <= wrapped_first;
      found_delay <= found;
      found_level <= found_now;
      data_flag <= run_line[LINE_DEPTH-1] & found_now;
      first_flag <= run_line[LINE_DEPTH-1] & data_start;
    end
  end

  // TRANSFER PERMISSION
  // Bits of a sector still on their way to the detector keep a transfer out, as does sova_busy
  logic idle;

  assign idle = ~effective & ~gate & ~mode.run & ~replay_valid & ~(|run_line) & ~data_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ok <= 1'b0;
    end else begin
      cfg_ok <= idle & ~sova_busy & ~pending_next & ~replaying_next;
    end
  end

  // STATUS
  logic sector_clk;
  logic miss_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_sync_found <= 1'b0;
      sync_found <= 1'b0;
      sync_missed <= 1'b0;
      replay_busy <= 1'b0;
    end else begin
      dec_sync_found <= continuing & (dec_sync_found | found);
      sync_found <= ~searchable & (sync_found | found);
      sync_missed <= miss | (sync_missed & ~clear_sticky);
      replay_busy <= pending_next | replaying_next;
    end
  end

  rdch_clock_gate u_sector_gate (
    .clk(clk),
    .enable(rst | found),
    .test_enable(scan_en),
    .gated_clk(sector_clk)
  );

  always_ff @(posedge sector_clk) begin
    if (rst) begin
      sector_count <= '0;
    end else begin
      sector_count <= sector_count + 16'd1;
    end
  end

  rdch_clock_gate u_miss_gate (
    .clk(clk),
    .enable(rst | miss),
    .test_enable(scan_en),
    .gated_clk(miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    if (rst) begin
      miss_count <= '0;
    end else begin
      miss_count <= miss_count + 16'd1;
    end
  end

  assign capture_wrapped = wrapped;

  // CORRELATOR
  rdch_sync u_sync (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(search),
    .sync_template(cfg.sync_template),
    .sync_threshold(cfg.sync_threshold),
    .z0(z0),
    .z1(z1),
    .hit(hit)
  );

  // SAMPLE BUFFER
  rdch_sample_buffer u_sbuf (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .sample_q0(sample_q0),
    .sample_q1(sample_q1),
    .capture(capturing),
    .capture_first(capture_first),
    .capture_last(capture_last),
    .replay_start(replay_start),
    .replay_continue(replaying_next),
    .replay_take(take),
    .word_ready(word_ready),
    .play_gate(play_gate),
    .wrapped(wrapped),
    .replay_sample0(replay_sample0),
    .replay_sample1(replay_sample1)
  );

endmodule
