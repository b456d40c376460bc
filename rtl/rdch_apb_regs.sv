// APB register file on pclk, with the pclk half of the crossing into clk.
module rdch_apb_regs
  import rdch_pkg::*;
#(
  parameter int EQ_TAPS = 10
) (
  input  logic pclk,
  input  logic prst,
  input  logic scan_en,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // Configuration transfer
  output logic cfg_req,
  output cfg_t cfg_held,
  output logic [1:0][EQ_TAPS-1:0][9:0] coef_held,
  input  logic cfg_ack,
  input  logic cfg_needed,

  // clk-side access
  output logic acc_req,
  output logic acc_write,
  output logic [5:0] acc_addr,
  output logic [1:0] acc_wdata,
  input  logic acc_ack,
  input  logic [31:0] acc_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h52444348;
  localparam logic signed [15:0] SYNC_THRESHOLD_DEFAULT = 16'sh7fff;

  // PORT REGISTERS
  logic psel_q;
  logic penable_q;
  logic pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge pclk) begin
    if (prst) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
      pwrite_q <= 1'b0;
      paddr_q <= '0;
      pwdata_q <= '0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
      pwrite_q <= apb_pwrite;
      paddr_q <= apb_paddr;
      pwdata_q <= apb_pwdata;
    end
  end

  // SYNCHRONIZERS
  logic cfg_ack_seen;
  logic acc_ack_seen;
  logic needed_seen;

  rdch_sync_2ff u_cfg_ack_sync (
    .clk(pclk),
    .rst(prst),
    .d(cfg_ack),
    .q(cfg_ack_seen)
  );

  rdch_sync_2ff u_acc_ack_sync (
    .clk(pclk),
    .rst(prst),
    .d(acc_ack),
    .q(acc_ack_seen)
  );

  // Configuration is taken as needed from the pclk reset on, until clk says otherwise
  rdch_sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_needed_sync (
    .clk(pclk),
    .rst(prst),
    .d(cfg_needed),
    .q(needed_seen)
  );

  // ADDRESS DECODE
  logic [3:0] word_index;
  logic reader;
  logic tap_mapped;
  logic mapped;
  logic read_only;
  logic write_only;
  logic clk_side;
  logic coef_select;
  logic [11:0] window_sum;
  logic window_error;
  logic access_error;

  assign word_index = paddr_q[5:2];
  assign reader = paddr_q[6];
  assign tap_mapped = !paddr_q[7] && (32'(word_index) < EQ_TAPS);
  assign window_sum = {1'b0, pwdata_q[10:0]} + {1'b0, pwdata_q[26:16]};
  assign window_error = (word_index == 4'd2) && (window_sum > 12'(WINDOW_LIMIT));

  always_comb begin
    mapped = 1'b0;
    read_only = 1'b0;
    write_only = 1'b0;
    clk_side = 1'b0;
    coef_select = 1'b0;
    if (paddr_q[1:0] == 2'd0 && paddr_q[11:10] == 2'd0) begin
      case (paddr_q[9:8])
        2'd0: begin
          mapped = paddr_q[7:6] == 2'd0;
          read_only = word_index == 4'd0 || word_index == 4'd15;
        end
        2'd1: begin
          mapped = tap_mapped;
          coef_select = 1'b1;
        end
        2'd2: begin
          mapped = paddr_q[7:5] == 3'd0 && paddr_q[4:2] <= 3'd4;
          read_only = paddr_q[4:2] != 3'd4;
          write_only = paddr_q[4:2] == 3'd4;
          clk_side = 1'b1;
        end
        default: begin
          mapped = tap_mapped;
          read_only = 1'b1;
          clk_side = 1'b1;
        end
      endcase
    end
  end

  assign access_error = !mapped
                     || (pwrite_q && read_only)
                     || (!pwrite_q && write_only)
                     || (pwrite_q && !clk_side && !coef_select && window_error);

  // BUS CONTROL
  // An access is taken from its setup phase, or from its access phase if the setup
  // fell in the reset. The access phase still captured after a response is skipped.
  logic bus_wait;
  logic answered;
  logic start;
  logic refuse;
  logic clk_access;
  logic local_access;
  logic finish;
  logic respond;
  logic cfg_write;

  assign start = !bus_wait && psel_q && !(penable_q && answered);
  assign refuse = start && (access_error || (clk_side && needed_seen));
  assign clk_access = start && !access_error && clk_side && !needed_seen;
  assign local_access = start && !access_error && !clk_side;
  assign finish = acc_req && acc_ack_seen;
  assign respond = refuse || local_access || finish;
  assign cfg_write = local_access && pwrite_q;

  // CONFIGURATION REGISTERS
  cfg_t cfg_live;
  logic [1:0][EQ_TAPS-1:0][9:0] coef_live;
  logic live_clk;

  rdch_clock_gate u_live_gate (
    .clk(pclk),
    .enable(prst || cfg_write),
    .test_enable(scan_en),
    .gated_clk(live_clk)
  );

  for (genvar r = 0; r < 2; r++) begin : g_coef_reader
    for (genvar k = 0; k < EQ_TAPS; k++) begin : g_coef_tap
      always_ff @(posedge live_clk) begin
        if (prst) begin
          coef_live[r][k] <= '0;
        end else if (coef_select && reader == 1'(r) && word_index == 4'(k)) begin
          coef_live[r][k] <= pwdata_q[9:0];
        end
      end
    end
  end

  always_ff @(posedge live_clk) begin
    if (prst) begin
      cfg_live <= '0;
      cfg_live.sync_threshold <= SYNC_THRESHOLD_DEFAULT;
    end else if (!coef_select) begin
      case (word_index)
        4'd1: begin
          cfg_live.adapt_en <= pwdata_q[0];
          cfg_live.miss_replay_en <= pwdata_q[1];
        end
        4'd2: begin
          cfg_live.acq_len <= pwdata_q[10:0];
          cfg_live.search_len <= pwdata_q[26:16];
        end
        4'd3: begin
          cfg_live.gain_ref <= pwdata_q[7:0];
          cfg_live.gain_shift <= pwdata_q[11:8];
          cfg_live.offset_shift <= pwdata_q[15:12];
        end
        4'd4: begin
          cfg_live.kp_acq <= pwdata_q[3:0];
          cfg_live.ki_acq <= pwdata_q[7:4];
          cfg_live.kp_trk <= pwdata_q[11:8];
          cfg_live.ki_trk <= pwdata_q[15:12];
        end
        4'd5: begin
          cfg_live.lms_shift <= pwdata_q[3:0];
        end
        4'd6: begin
          cfg_live.g0 <= pwdata_q[7:0];
          cfg_live.g1 <= pwdata_q[15:8];
        end
        4'd7: begin
          cfg_live.pred1[0] <= pwdata_q[5:0];
          cfg_live.pred1[1] <= pwdata_q[13:8];
          cfg_live.pred1[2] <= pwdata_q[21:16];
          cfg_live.pred1[3] <= pwdata_q[29:24];
        end
        4'd8: begin
          cfg_live.pred1[4] <= pwdata_q[5:0];
          cfg_live.pred1[5] <= pwdata_q[13:8];
          cfg_live.pred1[6] <= pwdata_q[21:16];
          cfg_live.pred1[7] <= pwdata_q[29:24];
        end
        4'd9: begin
          cfg_live.pred2[0] <= pwdata_q[5:0];
          cfg_live.pred2[1] <= pwdata_q[13:8];
          cfg_live.pred2[2] <= pwdata_q[21:16];
          cfg_live.pred2[3] <= pwdata_q[29:24];
        end
        4'd10: begin
          cfg_live.pred2[4] <= pwdata_q[5:0];
          cfg_live.pred2[5] <= pwdata_q[13:8];
          cfg_live.pred2[6] <= pwdata_q[21:16];
          cfg_live.pred2[7] <= pwdata_q[29:24];
        end
        4'd11: begin
          cfg_live.sync_template[15:0] <= pwdata_q;
        end
        4'd12: begin
          cfg_live.sync_template[31:16] <= pwdata_q;
        end
        4'd13: begin
          cfg_live.sync_threshold <= pwdata_q[15:0];
        end
        4'd14: begin
          cfg_live.rel_scale <= pwdata_q[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // CONFIGURATION HANDSHAKE
  logic pending;
  logic cfg_start;
  logic held_clk;

  assign cfg_start = !cfg_req && !cfg_ack_seen && (pending || needed_seen);

  always_ff @(posedge pclk) begin
    if (prst) begin
      cfg_req <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (cfg_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_seen) begin
        cfg_req <= 1'b0;
      end
      pending <= cfg_write || (pending && !cfg_start);
    end
  end

  rdch_clock_gate u_held_gate (
    .clk(pclk),
    .enable(prst || cfg_start),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  // The held words stay stable from the request until the acknowledge is back
  always_ff @(posedge held_clk) begin
    if (prst) begin
      cfg_held <= '0;
      cfg_held.sync_threshold <= SYNC_THRESHOLD_DEFAULT;
      coef_held <= '0;
    end else begin
      cfg_held <= cfg_live;
      coef_held <= coef_live;
    end
  end

  // CLK-SIDE ACCESS HANDSHAKE
  logic access_clk;

  always_ff @(posedge pclk) begin
    if (prst) begin
      bus_wait <= 1'b0;
      acc_req <= 1'b0;
    end else begin
      if (clk_access) begin
        bus_wait <= 1'b1;
      end else if (finish) begin
        bus_wait <= 1'b0;
      end
      if (finish) begin
        acc_req <= 1'b0;
      end else if (!acc_req && !acc_ack_seen && (clk_access || bus_wait)) begin
        acc_req <= 1'b1;
      end
    end
  end

  rdch_clock_gate u_access_gate (
    .clk(pclk),
    .enable(prst || clk_access),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (prst) begin
      acc_write <= 1'b0;
      acc_addr <= '0;
      acc_wdata <= '0;
    end else begin
      acc_write <= pwrite_q;
      acc_addr <= {paddr_q[8], paddr_q[6:2]};
      acc_wdata <= pwdata_q[1:0];
    end
  end

  // READ DATA
  logic [2*EQ_TAPS-1:0][9:0] coef_words;
  logic [31:0] local_rdata;

  assign coef_words = coef_live;

  always_comb begin
    local_rdata = '0;
    if (coef_select) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < EQ_TAPS; k++) begin
          if (reader == 1'(r) && word_index == 4'(k)) begin
            local_rdata[9:0] = coef_words[EQ_TAPS*r + k];
          end
        end
      end
    end else begin
      case (word_index)
        4'd0: local_rdata = ID_VALUE;
        4'd1: local_rdata[1:0] = {cfg_live.miss_replay_en, cfg_live.adapt_en};
        4'd2: begin
          local_rdata[10:0] = cfg_live.acq_len;
          local_rdata[26:16] = cfg_live.search_len;
        end
        4'd3: local_rdata[15:0] = {cfg_live.offset_shift, cfg_live.gain_shift, cfg_live.gain_ref};
        4'd4: local_rdata[15:0] = {cfg_live.ki_trk, cfg_live.kp_trk, cfg_live.ki_acq, cfg_live.kp_acq};
        4'd5: local_rdata[3:0] = cfg_live.lms_shift;
        4'd6: local_rdata[15:0] = {cfg_live.g1, cfg_live.g0};
        4'd7: begin
          local_rdata[5:0] = cfg_live.pred1[0];
          local_rdata[13:8] = cfg_live.pred1[1];
          local_rdata[21:16] = cfg_live.pred1[2];
          local_rdata[29:24] = cfg_live.pred1[3];
        end
        4'd8: begin
          local_rdata[5:0] = cfg_live.pred1[4];
          local_rdata[13:8] = cfg_live.pred1[5];
          local_rdata[21:16] = cfg_live.pred1[6];
          local_rdata[29:24] = cfg_live.pred1[7];
        end
        4'd9: begin
          local_rdata[5:0] = cfg_live.pred2[0];
          local_rdata[13:8] = cfg_live.pred2[1];
          local_rdata[21:16] = cfg_live.pred2[2];
          local_rdata[29:24] = cfg_live.pred2[3];
        end
        4'd10: begin
          local_rdata[5:0] = cfg_live.pred2[4];
          local_rdata[13:8] = cfg_live.pred2[5];
          local_rdata[21:16] = cfg_live.pred2[6];
          local_rdata[29:24] = cfg_live.pred2[7];
        end
        4'd11: local_rdata = cfg_live.sync_template[15:0];
        4'd12: local_rdata = cfg_live.sync_template[31:16];
        4'd13: local_rdata[15:0] = cfg_live.sync_threshold;
        4'd14: local_rdata[7:0] = cfg_live.rel_scale;
        default: local_rdata[1:0] = {needed_seen, pending || cfg_req};
      endcase
    end
  end

  // RESPONSE
  always_ff @(posedge pclk) begin
    if (prst) begin
      answered <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (respond) begin
        answered <= 1'b1;
      end else if (!(psel_q && penable_q)) begin
        answered <= 1'b0;
      end
      apb_pready <= respond;
      apb_pslverr <= refuse;
      if (local_access && !pwrite_q) begin
        apb_prdata <= local_rdata;
      end else if (finish && !acc_write) begin
        apb_prdata <= acc_rdata;
      end else begin
        apb_prdata <= '0;
      end
    end
  end

endmodule
