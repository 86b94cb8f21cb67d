module tbf_input_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        carrier_valid,
  input  logic        carrier_frame,
  input  logic [11:0] carrier_i,
  input  logic [11:0] carrier_q,
  output logic        smp_valid,
  output logic        smp_first,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q,
  output logic        frame_started,
  output logic        err_cadence,
  output logic        err_missing,
  output logic        err_rate,
  output logic        frame_dropped
);

  localparam logic [7:0] REGION_SAMPLES = 8'd128;
  localparam logic [8:0] FRAME_CYCLES = 9'd256;

  // input registers
  logic        in_valid;
  logic        in_frame;
  logic [23:0] in_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      in_valid <= carrier_valid;
      in_frame <= carrier_frame;
    end
  end

  always_ff @(posedge clk) begin
    in_sample <= {carrier_i, carrier_q};
  end

  // rate check
  logic last_accepted;
  logic accept;
  logic strobe;

  assign accept = in_valid & ~last_accepted;
  assign strobe = accept & in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_accepted <= 1'b0;
    end else begin
      last_accepted <= accept;
    end
  end

  // regions of the ring
  logic        framing;
  logic [1:0]  region;
  logic [7:0]  region_count;
  logic [23:0] even_sample;
  logic        take;
  logic        open_region;
  logic        flush;
  logic        complete;
  logic [1:0]  next_region;

  assign take        = accept & (framing | in_frame);
  assign open_region = take & (in_frame | region_count == REGION_SAMPLES);
  assign flush       = open_region & framing & region_count[0];
  assign complete    = take & ~open_region & region_count[0];
  assign next_region = region + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing      <= 1'b0;
      region       <= 2'd0;
      region_count <= 8'd0;
    end else if (open_region) begin
      framing      <= 1'b1;
      region       <= next_region;
      region_count <= 8'd1;
    end else if (take) begin
      region_count <= region_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take & (open_region | ~region_count[0])) begin
      even_sample <= in_sample;
    end
  end

  // frame start or drop
  logic [8:0] frame_age;
  logic       frame_start;
  logic       frame_drop;

  assign frame_start = strobe & (frame_age == FRAME_CYCLES);
  assign frame_drop  = strobe & (frame_age != FRAME_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_age <= FRAME_CYCLES;
    end else if (frame_start) begin
      frame_age <= 9'd1;
    end else if (frame_age != FRAME_CYCLES) begin
      frame_age <= frame_age + 9'd1;
    end
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
      frame_dropped <= 1'b0;
      err_cadence   <= 1'b0;
      err_missing   <= 1'b0;
      err_rate      <= 1'b0;
    end else begin
      frame_started <= frame_start;
      frame_dropped <= frame_drop;
      err_cadence   <= strobe & framing & (region_count != REGION_SAMPLES);
      err_missing   <= open_region & ~in_frame;
      err_rate      <= in_valid & last_accepted;
    end
  end

  // slot schedule
  // slot counts the access cycle that the macro registers are loaded for.
  // slots 1 and 3 read; slot 0 writes a waiting pair, and the spare slot 2
  // writes one too, so a pair waits at most one cycle even when a region cut
  // makes two words within two cycles
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // pair waiting for its write
  logic        ready;
  logic [7:0]  ready_address;
  logic        pending;
  logic [7:0]  pending_address;
  logic        write_issue;
  logic [7:0]  write_address;

  assign ready         = flush | complete;
  assign ready_address = {region, region_count[6:1]};
  assign write_issue   = ~slot[0] & (pending | ready);
  assign write_address = pending ? pending_address : ready_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (write_issue) begin
      pending <= 1'b0;
    end else if (ready) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      pending_address <= ready_address;
    end
  end

  // words written per region
  logic [6:0] fill [4];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (!rst_n) begin
        fill[index] <= 7'd0;
      end else if (open_region && next_region == 2'(index)) begin
        fill[index] <= 7'd0;
      end else if (write_issue && write_address[7:6] == 2'(index)) begin
        fill[index] <= {1'b0, write_address[5:0]} + 7'd1;
      end
    end
  end

  // read sequence
  logic       reading;
  logic [6:0] read_word;
  logic [1:0] frame_region;
  logic       read_issue;
  logic [1:0] read_region;
  logic [7:0] read_address;
  logic       read_written;

  assign read_issue   = reading & slot[0];
  assign read_region  = read_word[6] ? frame_region : frame_region - 2'd1;
  assign read_address = {read_region, read_word[5:0]};
  assign read_written = {1'b0, read_word[5:0]} < fill[read_region];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_word    <= 7'd0;
      frame_region <= 2'd0;
    end else if (frame_start) begin
      reading      <= 1'b1;
      read_word    <= 7'd0;
      frame_region <= next_region;
    end else if (read_issue) begin
      read_word <= read_word + 7'd1;
      if (read_word == 7'd127) begin
        reading <= 1'b0;
      end
    end
  end

  // macro registers
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_address;
  logic [47:0] ram_wdata;
  logic        ram_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce      <= 1'b0;
      ram_we      <= 1'b0;
      ram_written <= 1'b0;
    end else begin
      ram_ce      <= write_issue | read_issue;
      ram_we      <= write_issue;
      ram_written <= read_issue & read_written;
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue | read_issue) begin
      ram_address <= write_issue ? write_address : read_address;
    end
  end

  // a cut region pads its last pair with zero
  always_ff @(posedge clk) begin
    if (ready) begin
      ram_wdata <= {flush ? 24'd0 : in_sample, even_sample};
    end
  end

  // bits 31:24 and 63:56 of a word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  tbf_sram_sp_256x64 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_address),
    .wdata   ({8'd0, ram_wdata[47:24], 8'd0, ram_wdata[23:0]}),
    .rdata   (ram_rdata)
  );

  // read data registers
  logic        return_valid;
  logic        return_written;
  logic        word_written;
  logic [47:0] word_data;
  logic        high_written;
  logic [23:0] high_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid   <= 1'b0;
      return_written <= 1'b0;
      word_written   <= 1'b0;
      high_written   <= 1'b0;
    end else begin
      return_valid   <= ram_ce & ~ram_we;
      return_written <= ram_written;
      if (return_valid) begin
        word_written <= return_written;
      end
      high_written <= word_written;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      word_data <= {ram_rdata[55:32], ram_rdata[23:0]};
    end
  end

  // the odd sample leaves one cycle after the even one, by which time the next
  // read may have replaced the word
  always_ff @(posedge clk) begin
    high_data <= word_data[47:24];
  end

  // output sequence
  logic [3:0]  start_delay;
  logic        out_active;
  logic [7:0]  out_count;
  logic        out_written;
  logic [23:0] out_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= 4'd0;
      out_active  <= 1'b0;
      out_count   <= 8'd0;
    end else begin
      start_delay <= {start_delay[2:0], frame_start};
      if (start_delay[3]) begin
        out_active <= 1'b1;
        out_count  <= 8'd0;
      end else if (out_active) begin
        out_count <= out_count + 8'd1;
        if (out_count == 8'd255) begin
          out_active <= 1'b0;
        end
      end
    end
  end

  assign out_written = out_active & (out_count[0] ? high_written : word_written);
  assign out_sample  = out_count[0] ? high_data : word_data[23:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
    end else begin
      smp_valid <= out_active;
      smp_first <= out_active & (out_count == 8'd0);
    end
  end

  // a pair not written since its region opened reads as zero
  always_ff @(posedge clk) begin
    if (out_written) begin
      smp_i <= {{4{out_sample[23]}}, out_sample[23:12]};
      smp_q <= {{4{out_sample[11]}}, out_sample[11:0]};
    end else begin
      smp_i <= 16'd0;
      smp_q <= 16'd0;
    end
  end

endmodule
