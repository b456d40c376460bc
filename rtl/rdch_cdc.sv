// clk half of the register crossing: configuration shadows, snapshots and commands.
module rdch_cdc
  import rdch_pkg::*;
#(
  parameter int EQ_TAPS = 10
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic prst,

  // Block side
  input  logic cfg_ok,
  input  status_t status,
  input  logic [1:0][EQ_TAPS-1:0][9:0] coef_now,
  output cfg_t cfg,
  output logic [1:0][EQ_TAPS-1:0][9:0] cfg_coef,
  output logic configured,
  output logic replay_cmd,
  output logic clear_sticky,

  // Configuration transfer
  input  logic cfg_req,
  input  cfg_t cfg_held,
  input  logic [1:0][EQ_TAPS-1:0][9:0] coef_held,
  output logic cfg_ack,
  output logic cfg_needed,

  // clk-side access
  input  logic acc_req,
  input  logic acc_write,
  input  logic [5:0] acc_addr,
  input  logic [1:0] acc_wdata,
  output logic acc_ack,
  output logic [31:0] acc_rdata
);

  localparam logic signed [15:0] SYNC_THRESHOLD_DEFAULT = 16'sh7fff;

  // SYNCHRONIZERS
  logic prst_seen;
  logic cfg_req_seen;
  logic acc_req_seen;

  // No reset here, so that a clk reset can neither hide nor stretch a pclk reset
  rdch_sync_2ff u_prst_sync (
    .clk(clk),
    .rst(1'b0),
    .d(prst),
    .q(prst_seen)
  );

  // The handshake follows the pclk reset only, so a clk reset never breaks a
  // request/acknowledge pair that pclk is still waiting on
  rdch_sync_2ff u_cfg_req_sync (
    .clk(clk),
    .rst(prst_seen),
    .d(cfg_req),
    .q(cfg_req_seen)
  );

  rdch_sync_2ff u_acc_req_sync (
    .clk(clk),
    .rst(prst_seen),
    .d(acc_req),
    .q(acc_req_seen)
  );

  // HANDSHAKE
  logic land;
  logic execute;
  logic read_execute;

  assign land = cfg_req_seen && !cfg_ack && cfg_ok && !rst && !prst_seen;
  assign execute = acc_req_seen && !acc_ack && !rst && !prst_seen;
  assign read_execute = execute && !acc_write;

  always_ff @(posedge clk) begin
    if (prst_seen) begin
      cfg_ack <= 1'b0;
      acc_ack <= 1'b0;
    end else begin
      if (land) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req_seen) begin
        cfg_ack <= 1'b0;
      end
      if (execute) begin
        acc_ack <= 1'b1;
      end else if (!acc_req_seen) begin
        acc_ack <= 1'b0;
      end
    end
  end

  // CONFIGURATION STATE
  always_ff @(posedge clk) begin
    if (rst || prst_seen) begin
      cfg_needed <= 1'b1;
    end else if (land) begin
      cfg_needed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      configured <= 1'b0;
    end else if (land) begin
      configured <= 1'b1;
    end
  end

  // SHADOWS
  logic shadow_clk;

  rdch_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(rst || land),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      cfg <= '0;
      cfg.sync_threshold <= SYNC_THRESHOLD_DEFAULT;
      cfg_coef <= '0;
    end else begin
      cfg <= cfg_held;
      cfg_coef <= coef_held;
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_cmd <= 1'b0;
      clear_sticky <= 1'b0;
    end else begin
      replay_cmd <= execute && acc_write && acc_wdata[0];
      clear_sticky <= execute && acc_write && acc_wdata[1];
    end
  end

  // SNAPSHOT
  logic [2*EQ_TAPS-1:0][9:0] coef_now_words;
  logic [31:0] read_word;
  logic snapshot_clk;

  assign coef_now_words = coef_now;

  always_comb begin
    read_word = '0;
    if (acc_addr[5]) begin
      for (int r = 0; r < 2; r++) begin
        for (int k = 0; k < EQ_TAPS; k++) begin
          if (acc_addr[4:0] == 5'(16 * r + k)) begin
            read_word[9:0] = coef_now_words[EQ_TAPS*r + k];
          end
        end
      end
    end else begin
      case (acc_addr[2:0])
        3'd0: begin
          read_word[6:0] = {configured, status.capture_wrapped, status.replay_busy,
                            status.sync_found, status.sync_missed, status.lock_lost};
        end
        3'd1: begin
          read_word[5:0] = status.gain_code[0];
          read_word[13:8] = status.gain_code[1];
          read_word[21:16] = status.offset_code[0];
          read_word[29:24] = status.offset_code[1];
        end
        3'd2: begin
          read_word[6:0] = {status.window_offset[0], status.phase[0]};
          read_word[22:16] = {status.window_offset[1], status.phase[1]};
        end
        3'd3: begin
          read_word[15:0] = status.sector_count;
          read_word[31:16] = status.miss_count;
        end
        default: begin
        end
      endcase
    end
  end

  rdch_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(prst_seen || read_execute),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (prst_seen) begin
      acc_rdata <= '0;
    end else begin
      acc_rdata <= read_word;
    end
  end

endmodule
