module tbf #(
  parameter int LANES = 10
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,

  input  logic        carrier_valid,
  input  logic        carrier_frame,
  input  logic [11:0] carrier_i,
  input  logic [11:0] carrier_q,

  output logic [7:0]  elem_valid,
  output logic [7:0]  elem_frame,
  output logic [95:0] elem_i,
  output logic [95:0] elem_q,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [2:0]  apb_pprot,
  input  logic [3:0]  apb_pstrb,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int PORTS = 8;

  logic                        core_rst_n;
  logic                        apb_rst_n;
  logic                        apb_rst_next_n;
  logic                        unused_core_rst_next_n;

  logic                        smp_valid;
  logic                        smp_first;
  logic [15:0]                 smp_i;
  logic [15:0]                 smp_q;
  logic                        frame_started;
  logic                        frame_dropped;
  logic                        err_cadence;
  logic                        err_missing;
  logic                        err_rate;

  logic                        fft_valid;
  logic                        fft_first;
  logic [15:0]                 fft_i;
  logic [15:0]                 fft_q;

  logic                        ahead_valid;
  logic                        ahead_first;
  logic [7:0]                  ahead_index;
  logic                        bin_valid;
  logic                        bin_first;
  logic [15:0]                 bin_i;
  logic [15:0]                 bin_q;

  logic [LANES-1:0]            lane_valid;
  logic [LANES-1:0]            lane_first;
  logic [LANES-1:0][15:0]      lane_i;
  logic [LANES-1:0][15:0]      lane_q;

  logic [LANES-1:0][7:0]       weight_cos;
  logic [LANES-1:0][7:0]       weight_sin;
  logic                        active_bank;
  logic                        swap_pending;

  logic [LANES-1:0]            rotated_valid;
  logic [LANES-1:0]            rotated_first;
  logic [LANES-1:0][11:0]      rotated_i;
  logic [LANES-1:0][11:0]      rotated_q;

  logic                        access_valid;
  logic                        access_write;
  logic                        access_bank;
  logic [3:0]                  access_group;
  logic [3:0]                  access_lane;
  logic [23:0]                 access_wdata;
  logic                        access_done;
  logic [23:0]                 access_rdata;
  logic                        access_error;

  logic                        register_select;
  logic [2:0]                  register_index;
  logic                        register_error;
  logic [31:0]                 register_data;
  logic [9:0]                  control;
  logic [31:0]                 map;
  logic                        snapshot_ready;
  logic                        snapshot_start;
  logic                        snapshot_done;
  logic                        snapshot_pending;
  logic                        snapshot_arrived;
  logic                        snapshot_valid;
  logic [9:0]                  core_control;
  logic [31:0]                 core_map;
  logic [PORTS-1:0][3:0]       config_map;

  logic                        slope_ready;
  logic                        slope_start;
  logic [33:0]                 slope_request;
  logic                        slope_done;
  logic [24:0]                 slope_answer;

  logic                        core_in_reset;
  logic                        core_in_reset_apb;
  logic [57:0]                 core_status;
  logic [57:0]                 status;
  logic                        unused_config_answer;
  logic                        unused_status_answer;
  logic                        unused_status_ready;
  logic                        unused_status_done;
  logic                        unused_status_valid;

  logic                        unused_inputs;

  // the flow stitches the scan chains. the slave ignores pprot and the byte
  // offset, and takes a transfer on psel alone.
  assign scan_out = '0;
  assign unused_inputs = ^{scan_in, apb_pprot, apb_penable, apb_paddr[1:0]};

  // resets
  tbf_reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n),
    .rst_next_n  (unused_core_rst_next_n)
  );

  tbf_reset_sync u_reset_apb (
    .clk         (clk_apb),
    .rst_async_n (rst_apb_n),
    .scan_mode   (scan_mode),
    .rst_n       (apb_rst_n),
    .rst_next_n  (apb_rst_next_n)
  );

  // sample path
  tbf_input_buffer u_input_buffer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .carrier_valid (carrier_valid),
    .carrier_frame (carrier_frame),
    .carrier_i     (carrier_i),
    .carrier_q     (carrier_q),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .frame_started (frame_started),
    .err_cadence   (err_cadence),
    .err_missing   (err_missing),
    .err_rate      (err_rate),
    .frame_dropped (frame_dropped)
  );

  tbf_fft u_fft (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (smp_valid),
    .in_first  (smp_first),
    .in_i      (smp_i),
    .in_q      (smp_q),
    .out_valid (fft_valid),
    .out_first (fft_first),
    .out_i     (fft_i),
    .out_q     (fft_q)
  );

  tbf_reorder u_reorder (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (fft_valid),
    .in_first    (fft_first),
    .in_i        (fft_i),
    .in_q        (fft_q),
    .ahead_valid (ahead_valid),
    .ahead_first (ahead_first),
    .ahead_index (ahead_index),
    .bin_valid   (bin_valid),
    .bin_first   (bin_first),
    .bin_i       (bin_i),
    .bin_q       (bin_q)
  );

  tbf_bin_broadcast #(
    .LANES (LANES)
  ) u_broadcast (
    .clk        (clk_core),
    .bin_valid  (bin_valid),
    .bin_first  (bin_first),
    .bin_i      (bin_i),
    .bin_q      (bin_q),
    .lane_valid (lane_valid),
    .lane_first (lane_first),
    .lane_i     (lane_i),
    .lane_q     (lane_q)
  );

  // weights and rotators
  tbf_weight_gen #(
    .LANES (LANES)
  ) u_weight_gen (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ahead_valid    (ahead_valid),
    .ahead_first    (ahead_first),
    .ahead_index    (ahead_index),
    .bank_request   (core_control[8]),
    .snapshot_valid (snapshot_valid),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_bank    (access_bank),
    .access_group   (access_group),
    .access_lane    (access_lane),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .weight_cos     (weight_cos),
    .weight_sin     (weight_sin),
    .active_bank    (active_bank),
    .swap_pending   (swap_pending)
  );

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    tbf_rotator u_rotator (
      .clk       (clk_core),
      .valid     (lane_valid[l]),
      .first     (lane_first[l]),
      .bin_i     (lane_i[l]),
      .bin_q     (lane_q[l]),
      .cos       (weight_cos[l]),
      .sin       (weight_sin[l]),
      .out_valid (rotated_valid[l]),
      .out_first (rotated_first[l]),
      .out_i     (rotated_i[l]),
      .out_q     (rotated_q[l])
    );
  end

  // element ports
  for (genvar p = 0; p < PORTS; p++) begin : u_port_map
    assign config_map[p] = core_map[4*p +: 4];
  end

  tbf_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .lane_valid     (rotated_valid),
    .lane_first     (rotated_first),
    .lane_i         (rotated_i),
    .lane_q         (rotated_q),
    .config_map     (config_map),
    .config_enable  (core_control[7:0]),
    .config_link_test (core_control[9]),
    .snapshot_valid (snapshot_valid),
    .elem_valid     (elem_valid),
    .elem_frame     (elem_frame),
    .elem_i         (elem_i),
    .elem_q         (elem_q)
  );

  // APB slave and registers
  tbf_apb u_apb (
    .clk              (clk_apb),
    .rst_n            (apb_rst_n),
    .rst_next_n       (apb_rst_next_n),
    .psel             (apb_psel),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr[11:2]),
    .pstrb            (apb_pstrb),
    .pwdata           (apb_pwdata[23:0]),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .register_select  (register_select),
    .register_index   (register_index),
    .register_error   (register_error),
    .register_data    (register_data),
    .core_in_reset    (core_in_reset_apb),
    .snapshot_pending (snapshot_pending),
    .slope_ready      (slope_ready),
    .slope_start      (slope_start),
    .slope_request    (slope_request),
    .slope_done       (slope_done),
    .slope_answer     (slope_answer)
  );

  tbf_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk_apb),
    .rst_n            (apb_rst_n),
    .scan_en          (scan_en),
    .select           (register_select),
    .write            (apb_pwrite),
    .index            (register_index),
    .write_data       (apb_pwdata),
    .error            (register_error),
    .read_data        (register_data),
    .status           (status),
    .core_in_reset    (core_in_reset_apb),
    .snapshot_ready   (snapshot_ready),
    .snapshot_done    (snapshot_done),
    .snapshot_start   (snapshot_start),
    .snapshot_pending (snapshot_pending),
    .control          (control),
    .map              (map)
  );

  // core side configuration and status
  tbf_core_status u_core_status (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .frame_started    (frame_started),
    .frame_dropped    (frame_dropped),
    .err_cadence      (err_cadence),
    .err_missing      (err_missing),
    .err_rate         (err_rate),
    .active_bank      (active_bank),
    .swap_pending     (swap_pending),
    .snapshot_arrived (snapshot_arrived),
    .snapshot_valid   (snapshot_valid),
    .in_reset         (core_in_reset),
    .status           (core_status)
  );

  // crossings
  tbf_sync u_core_in_reset_sync (
    .clk (clk_apb),
    .d   (core_in_reset),
    .q   (core_in_reset_apb)
  );

  tbf_cdc_handshake #(
    .REQUEST_WIDTH (42)
  ) u_config_cdc (
    .clk_send       (clk_apb),
    .rst_send_n     (apb_rst_n),
    .send_start     (snapshot_start),
    .send_abort     (core_in_reset_apb),
    .send_data      ({control, map}),
    .send_ready     (snapshot_ready),
    .send_done      (snapshot_done),
    .send_answer    (unused_config_answer),
    .clk_receive    (clk_core),
    .rst_receive_n  (core_rst_n),
    .receive_valid  (snapshot_arrived),
    .receive_data   ({core_control, core_map}),
    .receive_reply  (1'b1),
    .receive_answer (1'b0)
  );

  tbf_cdc_handshake #(
    .REQUEST_WIDTH (34),
    .ANSWER_WIDTH  (25),
    .ANSWERED      (1'b1)
  ) u_slope_cdc (
    .clk_send       (clk_apb),
    .rst_send_n     (apb_rst_n),
    .send_start     (slope_start),
    .send_abort     (core_in_reset_apb),
    .send_data      (slope_request),
    .send_ready     (slope_ready),
    .send_done      (slope_done),
    .send_answer    (slope_answer),
    .clk_receive    (clk_core),
    .rst_receive_n  (core_rst_n),
    .receive_valid  (access_valid),
    .receive_data   ({access_write, access_bank, access_group, access_lane, access_wdata}),
    .receive_reply  (access_done),
    .receive_answer ({access_error, access_rdata})
  );

  // a status copy waits out the in-reset flag, which holds the request low
  // long enough for the APB side to see it fall before new data go out
  tbf_cdc_handshake #(
    .REQUEST_WIDTH (58),
    .FLUSH_STALE   (1'b1)
  ) u_status_cdc (
    .clk_send       (clk_core),
    .rst_send_n     (core_rst_n),
    .send_start     (!core_in_reset),
    .send_abort     (1'b0),
    .send_data      (core_status),
    .send_ready     (unused_status_ready),
    .send_done      (unused_status_done),
    .send_answer    (unused_status_answer),
    .clk_receive    (clk_apb),
    .rst_receive_n  (apb_rst_n),
    .receive_valid  (unused_status_valid),
    .receive_data   (status),
    .receive_reply  (1'b1),
    .receive_answer (1'b0)
  );

endmodule
