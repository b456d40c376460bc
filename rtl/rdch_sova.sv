// Soft-output backward pass over three rotating traceback banks, with output buffers and port registers.
module rdch_sova (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  rdch_pkg::cfg_t cfg,
  input  logic [63:0] word,
  input  logic [7:0][7:0] rel_metric,
  input  logic data_flag,
  input  logic first_flag,
  output logic dec_valid,
  output logic dec_bit,
  output logic [5:0] dec_rel,
  output logic dec_sector_start,
  output logic busy
);

  // PHASE
  // The reset value makes every pass start at a step that is a multiple of 128
  localparam logic [8:0] PHASE_RESET = 9'd120;
  localparam logic [6:0] PHASE_READ_RELOAD = 7'd121;
  localparam logic [6:0] PHASE_CAPTURE = 7'd123;
  localparam logic [6:0] PHASE_LOAD = 7'd124;
  localparam logic [6:0] PHASE_EXTRACT_FIRST = 7'd61;
  localparam logic [6:0] PHASE_EXTRACT_LAST = 7'd124;

  logic [8:0] phase;
  logic [6:0] pass_phase;

  assign pass_phase = phase[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_RESET;
    end else begin
      phase <= phase + 9'd1;
    end
  end

  // BANK POINTERS
  // write_bank and write_address place the write of the next cycle, read_address the newer of
  // its two reads. That word always sits in the bank before the write bank, and the older word
  // in the bank after it.
  logic [1:0] write_bank;
  logic [6:0] write_address;
  logic [6:0] read_address;
  logic [6:0] older_address;

  assign older_address = (write_bank == 2'd1) ? read_address - 7'd1 : read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= 2'd2;
      write_address <= 7'd127;
      read_address <= 7'd127;
    end else begin
      write_bank <= (write_bank == 2'd2) ? 2'd0 : write_bank + 2'd1;
      write_address <= write_address + 7'(write_bank == 2'd2);
      if (pass_phase == PHASE_READ_RELOAD) begin
        read_address <= write_address;
      end else begin
        read_address <= read_address - 7'(write_bank != 2'd0);
      end
    end
  end

  // BANK CONTROL REGISTERS
  logic bank_enable;
  logic [2:0] bank_write;
  logic [2:0][6:0] bank_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= 1'b0;
    end else begin
      bank_enable <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (rst) begin
        bank_write[b] <= 1'b0;
        bank_address[b] <= '0;
      end else begin
        bank_write[b] <= (write_bank == 2'(b));
        if (write_bank == 2'(b)) begin
          bank_address[b] <= write_address;
        end else if (write_bank == 2'((b + 1) % 3)) begin
          bank_address[b] <= read_address;
        end else begin
          bank_address[b] <= older_address;
        end
      end
    end
  end

  // TRACEBACK BANKS
  logic [2:0][63:0] bank_data;

  rdch_sram_128x64 bank0 (
    .clk(clk),
    .enable(bank_enable),
    .write_enable(bank_write[0]),
    .address(bank_address[0]),
    .write_data(word),
    .read_data(bank_data[0])
  );

  rdch_sram_128x64 bank1 (
    .clk(clk),
    .enable(bank_enable),
    .write_enable(bank_write[1]),
    .address(bank_address[1]),
    .write_data(word),
    .read_data(bank_data[1])
  );

  rdch_sram_128x64 bank2 (
    .clk(clk),
    .enable(bank_enable),
    .write_enable(bank_write[2]),
    .address(bank_address[2]),
    .write_data(word),
    .read_data(bank_data[2])
  );

  // READ STEERING
  // The newer word read in the last cycle comes from the bank after the current write bank. The
  // older word comes from the write bank itself, whose output holds it until this edge.
  logic [63:0] newer_read;
  logic [63:0] older_read;
  logic [63:0] newer_word;
  logic [63:0] older_word;

  assign newer_read = ({64{bank_write[0]}} & bank_data[1])
                    | ({64{bank_write[1]}} & bank_data[2])
                    | ({64{bank_write[2]}} & bank_data[0]);
  assign older_read = ({64{bank_write[0]}} & bank_data[0])
                    | ({64{bank_write[1]}} & bank_data[1])
                    | ({64{bank_write[2]}} & bank_data[2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      newer_word <= '0;
      older_word <= '0;
    end else begin
      newer_word <= newer_read;
      older_word <= older_read;
    end
  end

  // INITIAL COSTS
  logic capture;
  logic capture_clk;
  logic [7:0][7:0] initial_cost;

  assign capture = rst | (pass_phase == PHASE_CAPTURE);

  rdch_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      initial_cost <= '0;
    end else begin
      initial_cost <= rel_metric;
    end
  end

  // BACKWARD RECURSION
  // Two steps per cycle. Saturation is left to the end because sat(sat(x) + p) equals sat(x + p).
  logic load_cost;
  logic [7:0][7:0] cost;
  logic [7:0][8:0] middle_cost;
  logic [7:0][8:0] end_cost;

  rdch_sova_step_pair u_step_pair (
    .cost(cost),
    .newer_word(newer_word),
    .older_word(older_word),
    .middle_cost(middle_cost),
    .end_cost(end_cost)
  );

  logic [7:0][7:0] middle_saturated;
  logic [7:0][7:0] end_saturated;

  for (genvar s = 0; s < 8; s++) begin : g_saturate
    assign middle_saturated[s] = middle_cost[s][8] ? 8'hFF : middle_cost[s][7:0];
    assign end_saturated[s] = end_cost[s][8] ? 8'hFF : end_cost[s][7:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_cost <= 1'b0;
      cost <= '0;
    end else begin
      load_cost <= (pass_phase == PHASE_LOAD - 7'd1);
      cost <= load_cost ? initial_cost : end_saturated;
    end
  end

  // EXTRACTION
  logic extract;
  logic extract_clk;
  logic [7:0][7:0] newer_cost;
  logic [7:0][7:0] older_cost;
  logic [5:0] newer_result;
  logic [5:0] older_result;

  assign extract = rst | ((pass_phase >= PHASE_EXTRACT_FIRST) & (pass_phase <= PHASE_EXTRACT_LAST));

  rdch_clock_gate u_extract_gate (
    .clk(clk),
    .enable(extract),
    .test_enable(scan_en),
    .gated_clk(extract_clk)
  );

  always_ff @(posedge extract_clk) begin
    if (rst) begin
      newer_cost <= '0;
      older_cost <= '0;
    end else begin
      newer_cost <= cost;
      older_cost <= middle_saturated;
    end
  end

  rdch_sova_extract u_newer_extract (
    .clk(clk),
    .rst(rst),
    .cost(newer_cost),
    .rel_scale(cfg.rel_scale),
    .result(newer_result)
  );

  rdch_sova_extract u_older_extract (
    .clk(clk),
    .rst(rst),
    .cost(older_cost),
    .rel_scale(cfg.rel_scale),
    .result(older_result)
  );

  // OUTPUT BUFFERS
  // Rows fill from 63 down to 0 while the pass moves back in time, so entries stay in time order
  logic [5:0] buffer_data;

  rdch_sova_buffer u_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write_enable(pass_phase[6]),
    .write_select(phase[7]),
    .write_row(~pass_phase[5:0]),
    .write_even(older_result),
    .write_odd(newer_result),
    .read_select(~phase[7]),
    .read_entry(pass_phase),
    .read_data(buffer_data)
  );

  // FLAGS
  logic valid_next;

  rdch_sova_flags u_flags (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .phase(phase),
    .data_flag(data_flag),
    .first_flag(first_flag),
    .valid_next(valid_next),
    .valid(dec_valid),
    .sector_start(dec_sector_start),
    .busy(busy)
  );

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_bit <= 1'b0;
      dec_rel <= '0;
    end else begin
      dec_bit <= valid_next & buffer_data[5];
      dec_rel <= valid_next ? buffer_data : 6'd0;
    end
  end

endmodule
