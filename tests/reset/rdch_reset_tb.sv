`timescale 1ns / 1ps

module rdch_reset_tb;

  // VECTORS
  localparam int CLK_DEPTH = 65536;
  localparam int PCLK_DEPTH = 16384;
  localparam int HEADER_WORDS = 7;
  localparam logic [31:0] HEADER_MAGIC = 32'h5244_5443;
  localparam int TAIL_EDGES = 32;             // clk edges run after the sector's last valid bit
  localparam int REPORT_LIMIT = 10;           // lines printed of each kind

  logic [31:0] header [HEADER_WORDS];
  logic [50:0] clk_vectors [CLK_DEPTH];       // {inputs[16:0], outputs[33:0]} per clk edge
  logic [81:0] pclk_vectors [PCLK_DEPTH];     // {inputs[47:0], outputs[33:0]} per pclk edge

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [6:0] afe_sample0;
  logic [6:0] afe_sample1;
  logic [5:0] afe_gain0;
  logic [5:0] afe_gain1;
  logic [5:0] afe_offset0;
  logic [5:0] afe_offset1;
  logic fmt_read_gate;
  logic fmt_servo_gate;
  logic dec_valid;
  logic dec_bit;
  logic [5:0] dec_rel;
  logic dec_sync_found;
  logic dec_sector_start;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rdch dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .afe_sample0(afe_sample0),
    .afe_sample1(afe_sample1),
    .afe_gain0(afe_gain0),
    .afe_gain1(afe_gain1),
    .afe_offset0(afe_offset0),
    .afe_offset1(afe_offset1),
    .fmt_read_gate(fmt_read_gate),
    .fmt_servo_gate(fmt_servo_gate),
    .dec_valid(dec_valid),
    .dec_bit(dec_bit),
    .dec_rel(dec_rel),
    .dec_sync_found(dec_sync_found),
    .dec_sector_start(dec_sector_start),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string folder;
  real period_ns;
  int clk_count;
  int pclk_count;
  int clk_check_from;
  int pclk_check_from;
  int gate_rise;
  int gate_fall;
  int last_valid;
  int clk_stop;
  int pclk_stop;
  int clk_release;
  int expected_valid;
  int seen_valid;
  int seen_found;
  int seen_start;
  int unknowns;
  int rule_errors;
  int mismatches;
  bit pclk_released;
  bit loaded;
  bit load_done;
  bit clk_done;
  bit pclk_done;

  // REPORTING
  function automatic void report(string text, int count);
    if (count < REPORT_LIMIT) begin
      $display("%s", text);
    end
  endfunction

  function automatic void known(string domain, int cycle, string port, logic [31:0] value);
    if ($isunknown(value)) begin
      report($sformatf("UNKNOWN %s edge %0d (%0.1f ns): %s is %b", domain, cycle, $realtime, port, value), unknowns);
      unknowns++;
    end
  endfunction

  function automatic void compare(string domain, int cycle, string port, logic [31:0] expected, logic [31:0] actual);
    if (!$isunknown(actual) && actual !== expected) begin
      report($sformatf("MISMATCH %s edge %0d (%0.1f ns): %s expected 0x%0h, got 0x%0h",
                       domain, cycle, $realtime, port, expected, actual), mismatches);
      mismatches++;
    end
  endfunction

  // CLK DOMAIN
  task automatic apply_clk(int cycle);
    logic [16:0] inputs;
    inputs = clk_vectors[cycle - 1][50:34];
    rst_n = inputs[16];
    fmt_read_gate = inputs[15];
    fmt_servo_gate = inputs[14];
    afe_sample0 = inputs[13:7];
    afe_sample1 = inputs[6:0];

    // Samples are unknown until rst_n rises, so no state may keep one past the reset
    if (cycle < clk_release) begin
      afe_sample0 = 'x;
      afe_sample1 = 'x;
    end
  endtask

  task automatic check_clk(int cycle);
    logic [33:0] expected;
    expected = clk_vectors[cycle - 1][33:0];
    if (cycle < clk_release) begin
      return;
    end

    known("clk", cycle, "dec_valid", 32'(dec_valid));
    known("clk", cycle, "dec_sync_found", 32'(dec_sync_found));
    known("clk", cycle, "dec_sector_start", 32'(dec_sector_start));
    known("clk", cycle, "afe_gain0", 32'(afe_gain0));
    known("clk", cycle, "afe_gain1", 32'(afe_gain1));
    known("clk", cycle, "afe_offset0", 32'(afe_offset0));
    known("clk", cycle, "afe_offset1", 32'(afe_offset1));
    if (dec_valid === 1'b1) begin
      known("clk", cycle, "dec_bit", 32'(dec_bit));
      known("clk", cycle, "dec_rel", 32'(dec_rel));
    end else if (dec_valid === 1'b0 && (dec_bit !== 1'b0 || dec_rel !== 6'd0)) begin
      report($sformatf("RULE clk edge %0d (%0.1f ns): dec_bit %b, dec_rel %b while dec_valid is low",
                       cycle, $realtime, dec_bit, dec_rel), rule_errors);
      rule_errors++;
    end
    if (pclk_released) begin
      known("clk", cycle, "apb_pready", 32'(apb_pready));
      known("clk", cycle, "apb_pslverr", 32'(apb_pslverr));
    end

    // Values against the model, so the sector is seen to run
    if (cycle >= clk_check_from) begin
      compare("clk", cycle, "afe_gain0", 32'(expected[33:28]), 32'(afe_gain0));
      compare("clk", cycle, "afe_gain1", 32'(expected[27:22]), 32'(afe_gain1));
      compare("clk", cycle, "afe_offset0", 32'(expected[21:16]), 32'(afe_offset0));
      compare("clk", cycle, "afe_offset1", 32'(expected[15:10]), 32'(afe_offset1));
      compare("clk", cycle, "dec_valid", 32'(expected[9]), 32'(dec_valid));
      compare("clk", cycle, "dec_bit", 32'(expected[8]), 32'(dec_bit));
      compare("clk", cycle, "dec_rel", 32'(expected[7:2]), 32'(dec_rel));
      compare("clk", cycle, "dec_sync_found", 32'(expected[1]), 32'(dec_sync_found));
      compare("clk", cycle, "dec_sector_start", 32'(expected[0]), 32'(dec_sector_start));
    end

    seen_valid += (dec_valid === 1'b1) ? 1 : 0;
    seen_found += (dec_sync_found === 1'b1) ? 1 : 0;
    seen_start += (dec_sector_start === 1'b1) ? 1 : 0;
  endtask

  task automatic drive_clk();
    real half;
    if (!loaded) begin
      return;
    end
    half = period_ns / 2.0;
    for (int cycle = 1; cycle <= clk_stop; cycle++) begin
      #(half);
      clk = 1'b0;
      if (cycle > 1) begin
        check_clk(cycle - 1);
      end
      apply_clk(cycle);
      #(half);
      clk = 1'b1;
    end
    #(half);
    clk = 1'b0;
    check_clk(clk_stop);
    clk_done = 1'b1;
  endtask

  // PCLK DOMAIN
  task automatic apply_pclk(int cycle);
    logic [47:0] inputs;
    inputs = pclk_vectors[cycle][81:34];
    presetn = inputs[47];
    apb_psel = inputs[46];
    apb_penable = inputs[45];
    apb_pwrite = inputs[44];
    apb_paddr = inputs[43:32];
    apb_pwdata = inputs[31:0];
  endtask

  task automatic check_pclk(int cycle);
    logic [33:0] expected;
    expected = pclk_vectors[cycle][33:0];
    if (!pclk_released) begin
      return;
    end
    known("pclk", cycle, "apb_pready", 32'(apb_pready));
    known("pclk", cycle, "apb_pslverr", 32'(apb_pslverr));
    if (apb_pready === 1'b1 && apb_pwrite === 1'b0) begin
      known("pclk", cycle, "apb_prdata", apb_prdata);
    end
    if (cycle >= pclk_check_from) begin
      compare("pclk", cycle, "apb_prdata", expected[33:2], apb_prdata);
      compare("pclk", cycle, "apb_pready", 32'(expected[1]), 32'(apb_pready));
      compare("pclk", cycle, "apb_pslverr", 32'(expected[0]), 32'(apb_pslverr));
    end
  endtask

  task automatic drive_pclk();
    real half;
    if (!loaded) begin
      return;
    end
    half = period_ns / 2.0;
    apply_pclk(0);
    #(half);
    pclk = 1'b1;
    pclk_released = presetn;
    for (int cycle = 1; cycle < pclk_stop; cycle++) begin
      #(4.0 * half);
      pclk = 1'b0;
      check_pclk(cycle - 1);
      apply_pclk(cycle);
      #(4.0 * half);
      pclk = 1'b1;
      pclk_released = pclk_released | presetn;
    end
    #(4.0 * half);
    pclk = 1'b0;
    check_pclk(pclk_stop - 1);
    pclk_done = 1'b1;
  endtask

  // LOADING
  function automatic bit load();
    if (!$value$plusargs("case=%s", folder)) begin
      $display("no +case=FOLDER given");
      return 1'b0;
    end
    for (int index = 0; index < HEADER_WORDS; index++) begin
      header[index] = '0;
    end
    $readmemh({folder, "/run.hex"}, header);
    if (header[0] !== HEADER_MAGIC) begin
      $display("%s/run.hex is missing or unreadable", folder);
      return 1'b0;
    end
    clk_count = int'(header[1]);
    pclk_count = int'(header[2]);
    clk_check_from = int'(header[3]);
    pclk_check_from = int'(header[4]);
    if (clk_count < 1 || clk_count >= CLK_DEPTH || pclk_count < 1 || pclk_count >= PCLK_DEPTH
        || pclk_count != (clk_count - 1) / 4 + 1) begin
      $display("run.hex gives %0d clk and %0d pclk edges", clk_count, pclk_count);
      return 1'b0;
    end

    // The last entry of each file is all ones, so a short file is caught
    clk_vectors[clk_count] = '0;
    pclk_vectors[pclk_count] = '0;
    $readmemh({folder, "/clk.hex"}, clk_vectors, 0, clk_count);
    $readmemh({folder, "/pclk.hex"}, pclk_vectors, 0, pclk_count);
    if (clk_vectors[clk_count] !== '1 || pclk_vectors[pclk_count] !== '1) begin
      $display("%s: clk.hex or pclk.hex does not hold the counts of run.hex", folder);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // The first read gate of the case, from the reset to the last valid bit of its data
  function automatic bit find_sector();
    logic valid;
    clk_release = 0;
    gate_rise = 0;
    gate_fall = 0;
    last_valid = 0;
    expected_valid = 0;
    for (int cycle = 2; cycle <= clk_count; cycle++) begin
      valid = clk_vectors[cycle - 1][9];
      if (clk_release == 0 && clk_vectors[cycle - 2][50] === 1'b0 && clk_vectors[cycle - 1][50] === 1'b1) begin
        clk_release = cycle;
      end
      if (clk_release > 0 && gate_rise == 0 && clk_vectors[cycle - 1][49] === 1'b1) begin
        gate_rise = cycle;
      end
      if (gate_rise > 0 && gate_fall == 0 && clk_vectors[cycle - 1][49] === 1'b0) begin
        gate_fall = cycle;
      end
      if (gate_rise > 0 && last_valid == 0 && expected_valid > 0 && valid === 1'b0) begin
        last_valid = cycle - 1;
      end
      if (gate_rise > 0 && last_valid == 0 && valid === 1'b1) begin
        expected_valid++;
      end
    end
    if (clk_vectors[0][50] !== 1'b0 || clk_release == 0 || gate_fall == 0 || last_valid <= gate_fall) begin
      $display("%s: no reset followed by a read gate with data (release %0d, gate %0d to %0d, last valid bit %0d)",
               folder, clk_release, gate_rise, gate_fall, last_valid);
      return 1'b0;
    end
    clk_stop = last_valid + TAIL_EDGES;
    if (clk_stop > clk_count) begin
      clk_stop = clk_count;
    end
    pclk_stop = (clk_stop - 1) / 4 + 1;
    return 1'b1;
  endfunction

  // CLOCK PROCESSES
  initial begin
    wait (load_done);
    drive_clk();
  end

  initial begin
    wait (load_done);
    drive_pclk();
  end

  // MAIN
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    afe_sample0 = '0;
    afe_sample1 = '0;
    fmt_read_gate = 1'b0;
    fmt_servo_gate = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    unknowns = 0;
    rule_errors = 0;
    mismatches = 0;
    seen_valid = 0;
    seen_found = 0;
    seen_start = 0;
    pclk_released = 1'b0;
    loaded = 1'b0;
    load_done = 1'b0;
    clk_done = 1'b0;
    pclk_done = 1'b0;
    period_ns = 1.0;

    loaded = load();
    if (loaded) begin
      loaded = find_sector();
    end
    if (loaded) begin
      $display("case %s: reset released at clk edge %0d, read gate %0d to %0d, last valid bit at %0d, run to %0d",
               folder, clk_release, gate_rise, gate_fall, last_valid, clk_stop);
    end

    load_done = 1'b1;
    wait (clk_done && pclk_done);

    $display("%0d valid bits (model %0d), %0d cycles with sync found, %0d sector starts",
             seen_valid, expected_valid, seen_found, seen_start);
    $display("%0d unknown outputs, %0d rule violations, %0d mismatches against the model",
             unknowns, rule_errors, mismatches);
    if (loaded && unknowns == 0 && rule_errors == 0 && mismatches == 0 && seen_valid == expected_valid && seen_start == 1) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
