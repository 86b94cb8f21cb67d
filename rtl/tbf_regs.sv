module tbf_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [2:0]  index,
  input  logic [31:0] write_data,
  output logic        error,
  output logic [31:0] read_data,
  input  logic [57:0] status,
  input  logic        core_in_reset,
  input  logic        snapshot_ready,
  input  logic        snapshot_done,
  output logic        snapshot_start,
  output logic        snapshot_pending,
  output logic [9:0]  control,
  output logic [31:0] map
);

  localparam int PORTS = 8;

  localparam logic [2:0] ID = 3'd0;
  localparam logic [2:0] CONFIG = 3'd1;
  localparam logic [2:0] CONTROL = 3'd2;
  localparam logic [2:0] MAP = 3'd3;
  localparam logic [2:0] STATUS = 3'd4;
  localparam logic [2:0] FRAMES = 3'd5;
  localparam logic [2:0] ERRORS = 3'd6;

  logic       map_in_range;
  logic       write_control;
  logic       write_map;
  logic       write_status;
  logic       config_write;
  logic       register_enable;
  logic       gclk;
  logic       core_reset_seen;
  logic       snapshot_fresh;
  logic       snapshot_taken;

  // map fields must name an existing lane
  always_comb begin
    map_in_range = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      if (write_data[4*port +: 4] >= 4'(LANES)) begin
        map_in_range = 1'b0;
      end
    end
  end

  // address decode
  always_comb begin
    case (index)
      ID, CONFIG, FRAMES, ERRORS: error = write;
      CONTROL, STATUS: error = 1'b0;
      MAP: error = write && !map_in_range;
      default: error = 1'b1;
    endcase
  end

  assign write_control = select && write && index == CONTROL;
  assign write_map = select && write && index == MAP && map_in_range;
  assign write_status = select && write && index == STATUS;
  assign config_write = write_control || write_map;

  // configuration registers
  assign register_enable = config_write || !rst_n;

  tbf_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (register_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      control <= '0;
      map <= '0;
    end else begin
      if (write_control) begin
        control <= write_data[9:0];
      end
      if (write_map) begin
        map <= write_data;
      end
    end
  end

  // sticky core reset flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b0;
    end else if (core_in_reset) begin
      core_reset_seen <= 1'b1;
    end else if (write_status && write_data[4]) begin
      core_reset_seen <= 1'b0;
    end
  end

  // snapshots go out continuously. only the acknowledge of a snapshot taken
  // after the last configuration write and the last core reset clears
  // snapshot_pending, which holds back slope accesses.
  assign snapshot_start = !core_in_reset;
  assign snapshot_taken = snapshot_ready && snapshot_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_pending <= 1'b1;
      snapshot_fresh <= 1'b0;
    end else if (config_write || core_in_reset) begin
      snapshot_pending <= 1'b1;
      snapshot_fresh <= 1'b0;
    end else begin
      if (snapshot_taken) begin
        snapshot_fresh <= snapshot_pending;
      end
      if (snapshot_done && snapshot_fresh) begin
        snapshot_pending <= 1'b0;
      end
    end
  end

  // read data
  always_comb begin
    case (index)
      ID: read_data = 32'h5442_4603;
      CONFIG: read_data = {24'd0, 4'(PORTS), 4'(LANES)};
      CONTROL: read_data = {22'd0, control};
      MAP: read_data = map;
      STATUS: read_data = {27'd0, core_reset_seen, snapshot_pending, core_in_reset, status[1:0]};
      FRAMES: read_data = status[33:2];
      ERRORS: read_data = {8'd0, status[57:34]};
      default: read_data = '0;
    endcase
  end

endmodule
