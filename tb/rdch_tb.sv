`timescale 1ns / 1ps

module rdch_tb;

  // VECTORS
  localparam int CLK_DEPTH = 65536;
  localparam int PCLK_DEPTH = 16384;
  localparam int HEADER_WORDS = 7;
  localparam logic [31:0] HEADER_MAGIC = 32'h5244_5443;
  localparam int REPORT_LIMIT = 12;
  localparam int ACCESS_LIMIT = 400;          // pclk cycles an access may wait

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
  string test;
  real period_ns;
  int clk_count;
  int pclk_count;
  int clk_check_from;
  int pclk_check_from;
  int figure_first;
  int figure_last;
  int mismatches;
  int rule_errors;
  int reports;
  int figure_valid;
  int access_wait;
  int reset_edges;
  bit loaded;
  bit load_done;
  bit clk_done;
  bit pclk_done;

  // REPORTING
  function automatic void report(string text);
    if (reports < REPORT_LIMIT) begin
      $display("%s", text);
    end
    reports++;
  endfunction

  function automatic void compare_port(string domain, int cycle, string port, logic [31:0] expected, logic [31:0] actual);
    if (actual !== expected) begin
      report($sformatf("MISMATCH %s edge %0d (%0.1f ns): %s expected 0x%0h, got 0x%0h",
                       domain, cycle, $realtime, port, expected, actual));
      mismatches++;
    end
  endfunction

  function automatic void rule(bit holds, string text);
    if (!holds) begin
      report($sformatf("RULE at %0.1f ns: %s", $realtime, text));
      rule_errors++;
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
  endtask

  task automatic check_clk(int cycle);
    logic [33:0] expected;
    expected = clk_vectors[cycle - 1][33:0];
    if (cycle < clk_check_from) begin
      return;
    end
    compare_port("clk", cycle, "afe_gain0", 32'(expected[33:28]), 32'(afe_gain0));
    compare_port("clk", cycle, "afe_gain1", 32'(expected[27:22]), 32'(afe_gain1));
    compare_port("clk", cycle, "afe_offset0", 32'(expected[21:16]), 32'(afe_offset0));
    compare_port("clk", cycle, "afe_offset1", 32'(expected[15:10]), 32'(afe_offset1));
    compare_port("clk", cycle, "dec_valid", 32'(expected[9]), 32'(dec_valid));
    compare_port("clk", cycle, "dec_bit", 32'(expected[8]), 32'(dec_bit));
    compare_port("clk", cycle, "dec_rel", 32'(expected[7:2]), 32'(dec_rel));
    compare_port("clk", cycle, "dec_sync_found", 32'(expected[1]), 32'(dec_sync_found));
    compare_port("clk", cycle, "dec_sector_start", 32'(expected[0]), 32'(dec_sector_start));

    // Rules of the decision port, whatever the model says
    rule(dec_rel[5] === dec_bit, $sformatf("dec_rel[5] %b differs from dec_bit %b", dec_rel[5], dec_bit));
    rule(dec_valid === 1'b1 || (dec_bit === 1'b0 && dec_rel === 6'd0),
         $sformatf("dec_bit %b, dec_rel 0x%0h while dec_valid is low", dec_bit, dec_rel));
    rule(scan_out === 16'd0, "scan_out is not low");

    if (figure_first > 0 && cycle >= figure_first && cycle <= figure_last && dec_valid === 1'b1) begin
      figure_valid++;
    end
  endtask

  task automatic drive_clk();
    real half;
    if (!loaded) begin
      return;
    end
    half = period_ns / 2.0;
    for (int cycle = 1; cycle <= clk_count; cycle++) begin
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
    check_clk(clk_count);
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
    if (cycle < pclk_check_from) begin
      return;
    end
    compare_port("pclk", cycle, "apb_prdata", expected[33:2], apb_prdata);
    compare_port("pclk", cycle, "apb_pready", 32'(expected[1]), 32'(apb_pready));
    compare_port("pclk", cycle, "apb_pslverr", 32'(expected[0]), 32'(apb_pslverr));
  endtask

  // Inputs and outputs as the next pclk edge samples them
  task automatic check_protocol(int cycle);
    if (cycle < pclk_check_from) begin
      return;
    end
    rule(apb_pslverr !== 1'b1 || (apb_pready === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1),
         $sformatf("pclk edge %0d: pslverr outside the last cycle of an access", cycle));
    reset_edges = presetn ? 0 : reset_edges + 1;
    rule(reset_edges < 3 || (apb_pready === 1'b0 && apb_pslverr === 1'b0),
         $sformatf("pclk edge %0d: pready or pslverr during the pclk reset", cycle));
    access_wait = (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready !== 1'b1) ? access_wait + 1 : 0;
    rule(access_wait <= ACCESS_LIMIT, $sformatf("pclk edge %0d: access without pready", cycle));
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
    for (int cycle = 1; cycle < pclk_count; cycle++) begin
      #(4.0 * half);
      pclk = 1'b0;
      check_pclk(cycle - 1);
      apply_pclk(cycle);
      check_protocol(cycle);
      #(4.0 * half);
      pclk = 1'b1;
    end
    #(4.0 * half);
    pclk = 1'b0;
    check_pclk(pclk_count - 1);
    pclk_done = 1'b1;
  endtask

  // LOADING
  function automatic bit load();
    string folder;
    if (!$value$plusargs("test=%s", test)) begin
      $display("no +test=NAME given");
      return 1'b0;
    end
    folder = {"tests/cases/", test, "/"};
    for (int index = 0; index < HEADER_WORDS; index++) begin
      header[index] = '0;
    end
    $readmemh({folder, "run.hex"}, header);
    if (header[0] !== HEADER_MAGIC) begin
      $display("%srun.hex is missing or unreadable", folder);
      return 1'b0;
    end
    clk_count = int'(header[1]);
    pclk_count = int'(header[2]);
    clk_check_from = int'(header[3]);
    pclk_check_from = int'(header[4]);
    figure_first = int'(header[5]);
    figure_last = int'(header[6]);
    if (clk_count < 1 || clk_count >= CLK_DEPTH || pclk_count < 1 || pclk_count >= PCLK_DEPTH
        || pclk_count != (clk_count - 1) / 4 + 1) begin
      $display("run.hex gives %0d clk and %0d pclk edges", clk_count, pclk_count);
      return 1'b0;
    end

    // The last entry of each file is all ones, so a short file is caught
    clk_vectors[clk_count] = '0;
    pclk_vectors[pclk_count] = '0;
    $readmemh({folder, "clk.hex"}, clk_vectors, 0, clk_count);
    $readmemh({folder, "pclk.hex"}, pclk_vectors, 0, pclk_count);
    if (clk_vectors[clk_count] !== '1 || pclk_vectors[pclk_count] !== '1) begin
      $display("%sclk.hex or pclk.hex does not hold the counts of run.hex", folder);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // CLOCK PROCESSES
  // Separate processes rather than a fork, which Verilator splits wrongly across functions
  initial begin
    wait (load_done);
    drive_clk();
  end

  initial begin
    wait (load_done);
    drive_pclk();
  end

  // WATCHDOG
  initial begin
    wait (load_done);
    #(period_ns * (clk_count + 200));
    $display("watchdog: the run did not end in time");
    $display("BENCH FAIL");
    $finish;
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
    mismatches = 0;
    rule_errors = 0;
    reports = 0;
    figure_first = 0;
    figure_last = 0;
    figure_valid = 0;
    access_wait = 0;
    reset_edges = 0;
    loaded = 1'b0;
    load_done = 1'b0;
    clk_count = 0;
    pclk_count = 0;
    clk_done = 1'b0;
    pclk_done = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));

    loaded = load();
    if (loaded) begin
      $display("run %s: %0d clk edges at %0.3f ns, %0d pclk edges", test, clk_count, period_ns, pclk_count);
    end

    load_done = 1'b1;
    wait (clk_done && pclk_done);

    if (figure_first > 0 && clk_done) begin
      $display("FIGURE bits_per_kcycle %0d",
               (1000 * figure_valid + (figure_last - figure_first + 1) / 2) / (figure_last - figure_first + 1));
    end
    $display("%0d port mismatches, %0d rule violations", mismatches, rule_errors);
    if (loaded && clk_done && pclk_done && mismatches == 0 && rule_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
