module tbf_reorder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        ahead_valid,
  output logic        ahead_first,
  output logic [7:0]  ahead_index,
  output logic        bin_valid,
  output logic        bin_first,
  output logic [15:0] bin_i,
  output logic [15:0] bin_q
);

  localparam int AHEAD = 8;
  localparam int TAG_STAGES = AHEAD - 1;
  localparam int READ_STAGE = 3;
  localparam int SELECT_STAGE = TAG_STAGES - 1;

  // word 0 is read 227 cycles after position 0 is written. That is the
  // smallest offset at which no word is read before both of its bins are
  // written, or in the cycle in which one of them is written.
  localparam int READ_OFFSET = 227;
  localparam logic [7:0] START_WAIT = 8'(READ_OFFSET - READ_STAGE - 2);

  // write position
  logic       in_frame;
  logic [7:0] position;
  logic       write_bank;
  logic       write_take;
  logic [7:0] write_position;
  logic       write_target;

  assign write_take     = in_valid & (in_first | in_frame);
  assign write_position = in_first ? 8'd0 : position;
  assign write_target   = in_first ? ~write_bank : write_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      position   <= 8'd0;
      write_bank <= 1'b1;
    end else if (write_take) begin
      in_frame   <= write_position != 8'd255;
      position   <= write_position + 8'd1;
      write_bank <= write_target;
    end
  end

  // bin k arrives at position bitrev(k), so its word is the reversed low
  // seven bits of the position and its half is the top bit
  logic [6:0] write_word;

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      write_word[bit_index] = write_position[6 - bit_index];
    end
  end

  // macro write registers
  logic        ram_wen [2];
  logic [6:0]  ram_waddr [2];
  logic [31:0] ram_wdata [2];
  logic        ram_whigh [2];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        ram_wen[bank] <= 1'b0;
      end else begin
        ram_wen[bank] <= write_take & (write_target == 1'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_take && write_target == 1'(bank)) begin
        ram_waddr[bank] <= write_word;
        ram_wdata[bank] <= {in_i, in_q};
        ram_whigh[bank] <= write_position[7];
      end
    end
  end

  // frame start timer
  logic       waiting;
  logic [7:0] wait_count;
  logic       wait_bank;
  logic       ahead_start;

  assign ahead_start = waiting & (wait_count == START_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      wait_count <= 8'd0;
      wait_bank  <= 1'b0;
    end else if (write_take && in_first) begin
      waiting    <= 1'b1;
      wait_count <= 8'd1;
      wait_bank  <= write_target;
    end else if (ahead_start) begin
      waiting <= 1'b0;
    end else if (waiting) begin
      wait_count <= wait_count + 8'd1;
    end
  end

  // ahead stream
  logic ahead_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      ahead_first <= 1'b0;
      ahead_index <= 8'd0;
      ahead_bank  <= 1'b0;
    end else if (ahead_start) begin
      ahead_valid <= 1'b1;
      ahead_first <= 1'b1;
      ahead_index <= 8'd0;
      ahead_bank  <= wait_bank;
    end else begin
      ahead_first <= 1'b0;
      if (ahead_valid) begin
        ahead_index <= ahead_index + 8'd1;
        if (ahead_index == 8'd255) begin
          ahead_valid <= 1'b0;
        end
      end
    end
  end

  // tag pipeline from the ahead stream to the bin outputs
  logic       tag_valid [TAG_STAGES];
  logic       tag_first [TAG_STAGES];
  logic [7:0] tag_index [TAG_STAGES];
  logic       tag_bank [TAG_STAGES];

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < TAG_STAGES; stage++) begin
      if (!rst_n) begin
        tag_valid[stage] <= 1'b0;
        tag_first[stage] <= 1'b0;
        tag_index[stage] <= 8'd0;
        tag_bank[stage]  <= 1'b0;
      end else if (stage == 0) begin
        tag_valid[stage] <= ahead_valid;
        tag_first[stage] <= ahead_first;
        tag_index[stage] <= ahead_index;
        tag_bank[stage]  <= ahead_bank;
      end else begin
        tag_valid[stage] <= tag_valid[stage - 1];
        tag_first[stage] <= tag_first[stage - 1];
        tag_index[stage] <= tag_index[stage - 1];
        tag_bank[stage]  <= tag_bank[stage - 1];
      end
    end
  end

  // macro read registers, one read per word at its even bin
  logic       read_take;
  logic       ram_ren [2];
  logic [6:0] ram_raddr [2];
  logic       capture [2];

  assign read_take = tag_valid[READ_STAGE] & ~tag_index[READ_STAGE][0];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        ram_ren[bank] <= 1'b0;
        capture[bank] <= 1'b0;
      end else begin
        ram_ren[bank] <= read_take & (tag_bank[READ_STAGE] == 1'(bank));
        capture[bank] <= ram_ren[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_take && tag_bank[READ_STAGE] == 1'(bank)) begin
        ram_raddr[bank] <= tag_index[READ_STAGE][7:1];
      end
    end
  end

  // macros
  logic [63:0] ram_rdata [2];
  logic [63:0] word_data [2];

  tbf_sram_tp_128x64_gated u_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ram_ren[0]),
    .raddr   (ram_raddr[0]),
    .rdata   (ram_rdata[0]),
    .wen     (ram_wen[0]),
    .waddr   (ram_waddr[0]),
    .wdata   ({ram_wdata[0], ram_wdata[0]}),
    .wmask   ({{32{ram_whigh[0]}}, {32{~ram_whigh[0]}}})
  );

  tbf_sram_tp_128x64_gated u_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ram_ren[1]),
    .raddr   (ram_raddr[1]),
    .rdata   (ram_rdata[1]),
    .wen     (ram_wen[1]),
    .waddr   (ram_waddr[1]),
    .wdata   ({ram_wdata[1], ram_wdata[1]}),
    .wmask   ({{32{ram_whigh[1]}}, {32{~ram_whigh[1]}}})
  );

  // read data registers
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (capture[bank]) begin
        word_data[bank] <= ram_rdata[bank];
      end
    end
  end

  // bin outputs
  logic [63:0] select_word;
  logic [31:0] select_bin;

  assign select_word = word_data[tag_bank[SELECT_STAGE]];
  assign select_bin  = tag_index[SELECT_STAGE][0] ? select_word[63:32] : select_word[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
    end else begin
      bin_valid <= tag_valid[SELECT_STAGE];
      bin_first <= tag_first[SELECT_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[SELECT_STAGE]) begin
      bin_i <= select_bin[31:16];
      bin_q <= select_bin[15:0];
    end else begin
      bin_i <= 16'd0;
      bin_q <= 16'd0;
    end
  end

endmodule
