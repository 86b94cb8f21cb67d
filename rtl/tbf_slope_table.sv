module tbf_slope_table #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   group_read,
  input  logic                   group_first,
  input  logic [3:0]             group,
  input  logic                   bank_request,
  input  logic                   snapshot_valid,
  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic                   access_bank,
  input  logic [3:0]             access_group,
  input  logic [3:0]             access_lane,
  input  logic [23:0]            access_wdata,
  output logic                   access_done,
  output logic [23:0]            access_rdata,
  output logic                   access_error,
  output logic [LANES-1:0][23:0] entries,
  output logic                   entries_load,
  output logic                   active_bank,
  output logic                   swap_pending
);

  localparam int USED = 24 * LANES;

  // committed bank
  // swap_pending compares against the bank committed at the same edge, so that
  // the pair never shows a state that the core did not hold
  logic snapshot_seen;
  logic bank_next;

  assign bank_next = group_read && group_first ? bank_request : active_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank <= 1'b0;
      swap_pending <= 1'b0;
      snapshot_seen <= 1'b0;
    end else begin
      active_bank <= bank_next;
      swap_pending <= bank_request != bank_next;
      snapshot_seen <= snapshot_seen | snapshot_valid;
    end
  end

  // access sequence
  typedef enum logic [2:0] {
    IDLE,
    REFUSE,
    READ,
    WAIT_MACRO,
    WAIT_WORD,
    MODIFY
  } access_state_t;

  access_state_t state;
  logic write_q;
  logic bank_q;
  logic [3:0] group_q;
  logic [3:0] lane_q;
  logic [23:0] wdata_q;
  logic access_read_issue;
  logic access_write_issue;
  logic write_allowed;
  logic [23:0] lane_entry;
  logic [255:0] merged;

  // a write goes only to the bank that is neither committed nor requested; before the first snapshot
  // after a core reset the requested bank is not known, so every write is refused
  assign write_allowed = snapshot_seen && bank_q != active_bank && bank_q != bank_request;
  assign access_read_issue = state == READ && !group_read;
  assign access_write_issue = state == MODIFY && write_q && !group_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (state)
        IDLE: begin
          if (access_valid) begin
            state <= access_lane < 4'(LANES) ? READ : REFUSE;
          end
        end
        REFUSE: begin
          access_done <= 1'b1;
          access_error <= 1'b1;
          state <= IDLE;
        end
        READ: begin
          if (access_read_issue) begin
            state <= WAIT_MACRO;
          end
        end
        WAIT_MACRO: begin
          state <= WAIT_WORD;
        end
        WAIT_WORD: begin
          state <= MODIFY;
        end
        MODIFY: begin
          if (!write_q || access_write_issue) begin
            access_done <= 1'b1;
            access_error <= write_q && !write_allowed;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && access_valid) begin
      write_q <= access_write;
      bank_q <= access_bank;
      group_q <= access_group;
      lane_q <= access_lane;
      wdata_q <= access_wdata;
    end
  end

  // lane entry select
  always_comb begin
    lane_entry = '0;
    merged = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_q == 4'(l)) begin
        lane_entry = entries[l];
        merged[24*l +: 24] = wdata_q;
      end else begin
        merged[24*l +: 24] = entries[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == MODIFY && !write_q) begin
      access_rdata <= lane_entry;
    end
  end

  // macro inputs
  // group reads take the port first; a read-modify-write reads in any other cycle, and its word stays in
  // the read register until the write because group reads are 16 cycles apart
  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
    end else begin
      ram_ce <= group_read || access_read_issue || (access_write_issue && write_allowed);
    end
  end

  always_ff @(posedge clk) begin
    ram_we <= access_write_issue;
    if (group_read) begin
      ram_addr <= {1'b0, group_first ? bank_request : active_bank, group};
    end else begin
      ram_addr <= {1'b0, bank_q, group_q};
    end
    if (access_write_issue) begin
      ram_wdata <= merged;
    end
  end

  tbf_sram_sp_64x256 u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // read register
  logic read_pending;
  logic word_enable;
  logic group_pending;
  logic word_clk;
  logic [255-USED:0] unused_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      word_enable <= 1'b0;
      group_pending <= 1'b0;
      entries_load <= 1'b0;
    end else begin
      read_pending <= group_read || access_read_issue;
      word_enable <= read_pending;
      group_pending <= group_read;
      entries_load <= group_pending;
    end
  end

  tbf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(word_enable),
    .scan_en(scan_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    entries <= ram_rdata[USED-1:0];
  end

  assign unused_rdata = ram_rdata[255:USED];

endmodule
