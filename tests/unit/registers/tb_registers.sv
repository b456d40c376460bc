// Unit testbench of rdch_apb_regs and rdch_cdc against the register model.
`timescale 1ns / 1ps

module tb_registers;
  import rdch_pkg::*;

  parameter int EQ_TAPS = 10;
  parameter int CLK_CYCLES = 1;
  parameter int PCLK_CYCLES = 1;
  parameter int CHECK_FROM_CLK = 8;
  parameter int CHECK_FROM_PCLK = 3;
  parameter realtime CLK_PERIOD = 1.0;

  localparam int COEF_W = 2 * EQ_TAPS * 10;
  localparam int CFG_W = $bits(cfg_t);
  localparam int STATUS_W = $bits(status_t);
  localparam int CLK_STIM_W = 2 + STATUS_W + COEF_W;
  localparam int CLK_EXP_W = CFG_W + COEF_W + 6 + 32;
  localparam int PCLK_STIM_W = 4 + 12 + 32;
  localparam int PCLK_EXP_W = 32 + 5 + 6 + 2 + CFG_W + COEF_W;

  // VECTORS
  logic [CLK_STIM_W-1:0] clk_stim_mem [CLK_CYCLES];
  logic [CLK_EXP_W-1:0] clk_exp_mem [CLK_CYCLES];
  logic [PCLK_STIM_W-1:0] pclk_stim_mem [PCLK_CYCLES + 1];
  logic [PCLK_EXP_W-1:0] pclk_exp_mem [PCLK_CYCLES];

  // CLOCKS
  logic clk;
  logic pclk;

  initial begin
    clk = 1'b0;
    #(CLK_PERIOD);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    pclk = 1'b0;
    #0.5;
    forever begin
      pclk = 1'b1;
      #2;
      pclk = 1'b0;
      #2;
    end
  end

  // STIMULUS REGISTERS
  logic [CLK_STIM_W-1:0] clk_stim;
  logic [PCLK_STIM_W-1:0] pclk_stim;
  int clk_count;
  int pclk_count;

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    $readmemh({folder, "/clk_stim.hex"}, clk_stim_mem);
    $readmemh({folder, "/clk_exp.hex"}, clk_exp_mem);
    $readmemh({folder, "/pclk_stim.hex"}, pclk_stim_mem);
    $readmemh({folder, "/pclk_exp.hex"}, pclk_exp_mem);
    clk_stim = clk_stim_mem[0];
    pclk_stim = pclk_stim_mem[0];
    clk_count = 0;
    pclk_count = 0;
  end

  always @(posedge clk) begin
    if (clk_count + 1 < CLK_CYCLES) begin
      clk_stim <= clk_stim_mem[clk_count + 1];
    end
    clk_count <= clk_count + 1;
  end

  always @(posedge pclk) begin
    pclk_stim <= pclk_stim_mem[pclk_count + 1];
    pclk_count <= pclk_count + 1;
  end

  // DEVICE UNDER TEST
  logic rst;
  logic cfg_ok;
  status_t status;
  logic [1:0][EQ_TAPS-1:0][9:0] coef_now;
  logic prst;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;

  assign {rst, cfg_ok, status, coef_now} = clk_stim;
  assign {prst, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = pclk_stim;

  cfg_t cfg;
  logic [1:0][EQ_TAPS-1:0][9:0] cfg_coef;
  logic configured;
  logic replay_cmd;
  logic clear_sticky;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic cfg_req;
  cfg_t cfg_held;
  logic [1:0][EQ_TAPS-1:0][9:0] coef_held;
  logic cfg_ack;
  logic cfg_needed;
  logic acc_req;
  logic acc_write;
  logic [5:0] acc_addr;
  logic [1:0] acc_wdata;
  logic acc_ack;
  logic [31:0] acc_rdata;
  logic scan_en;

  assign scan_en = 1'b0;

  rdch_apb_regs #(
    .EQ_TAPS(EQ_TAPS)
  ) u_apb_regs (
    .pclk(pclk),
    .prst(prst),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .cfg_req(cfg_req),
    .cfg_held(cfg_held),
    .coef_held(coef_held),
    .cfg_ack(cfg_ack),
    .cfg_needed(cfg_needed),
    .acc_req(acc_req),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_ack(acc_ack),
    .acc_rdata(acc_rdata)
  );

  rdch_cdc #(
    .EQ_TAPS(EQ_TAPS)
  ) u_cdc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .prst(prst),
    .cfg_ok(cfg_ok),
    .status(status),
    .coef_now(coef_now),
    .cfg(cfg),
    .cfg_coef(cfg_coef),
    .configured(configured),
    .replay_cmd(replay_cmd),
    .clear_sticky(clear_sticky),
    .cfg_req(cfg_req),
    .cfg_held(cfg_held),
    .coef_held(coef_held),
    .cfg_ack(cfg_ack),
    .cfg_needed(cfg_needed),
    .acc_req(acc_req),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_ack(acc_ack),
    .acc_rdata(acc_rdata)
  );

  // COMPARISON
  int checks;
  int mismatches;

  initial begin
    checks = 0;
    mismatches = 0;
  end

  task automatic report(string domain, int cycle, string name, logic [1023:0] got, logic [1023:0] expected);
    mismatches++;
    if (mismatches <= 20) begin
      $display("MISMATCH %s cycle %0d %s: got %0h expected %0h", domain, cycle, name, got, expected);
    end
  endtask

  always @(posedge clk) begin
    int cycle;
    logic [CLK_EXP_W-1:0] expected;
    logic [CLK_EXP_W-1:0] got;
    #0.25;
    cycle = clk_count - 1;
    if (cycle >= CHECK_FROM_CLK && cycle < CLK_CYCLES) begin
      expected = clk_exp_mem[cycle];
      got = {cfg, cfg_coef, configured, replay_cmd, clear_sticky, cfg_ack, cfg_needed, acc_ack, acc_rdata};
      checks++;
      if (got !== expected) begin
        if (cfg !== expected[CLK_EXP_W-1 -: CFG_W]) begin
          report("clk", cycle, "cfg", 1024'(cfg), 1024'(expected[CLK_EXP_W-1 -: CFG_W]));
        end
        if (cfg_coef !== expected[CLK_EXP_W-CFG_W-1 -: COEF_W]) begin
          report("clk", cycle, "cfg_coef", 1024'(cfg_coef), 1024'(expected[CLK_EXP_W-CFG_W-1 -: COEF_W]));
        end
        if (got[37:0] !== expected[37:0]) begin
          report("clk", cycle, "configured replay_cmd clear_sticky cfg_ack cfg_needed acc_ack acc_rdata",
                 1024'(got[37:0]), 1024'(expected[37:0]));
        end
      end
    end
  end

  always @(posedge pclk) begin
    int cycle;
    logic [PCLK_EXP_W-1:0] expected;
    logic [PCLK_EXP_W-1:0] got;
    #0.25;
    cycle = pclk_count - 1;
    if (cycle >= CHECK_FROM_PCLK && cycle < PCLK_CYCLES) begin
      expected = pclk_exp_mem[cycle];
      got = {apb_prdata, apb_pready, apb_pslverr, cfg_req, acc_req, acc_write, acc_addr, acc_wdata,
             cfg_held, coef_held};
      checks++;
      if (got !== expected) begin
        if (got[PCLK_EXP_W-1 -: 45] !== expected[PCLK_EXP_W-1 -: 45]) begin
          report("pclk", cycle, "prdata pready pslverr cfg_req acc_req acc_write acc_addr acc_wdata",
                 1024'(got[PCLK_EXP_W-1 -: 45]), 1024'(expected[PCLK_EXP_W-1 -: 45]));
        end
        if (got[CFG_W+COEF_W-1:0] !== expected[CFG_W+COEF_W-1:0]) begin
          report("pclk", cycle, "cfg_held coef_held", 1024'(got[CFG_W+COEF_W-1:0]),
                 1024'(expected[CFG_W+COEF_W-1:0]));
        end
      end
    end
  end

  // END
  initial begin
    #(CLK_PERIOD * CLK_CYCLES + 0.4);
    $display("registers: %0d checks, %0d mismatches", checks, mismatches);
    if (mismatches != 0 || checks == 0) begin
      $fatal(1, "registers: FAIL");
    end
    $display("registers: PASS");
    $finish;
  end

endmodule
