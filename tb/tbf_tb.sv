`timescale 1ns/1ps

module tbf_tb;

  localparam int PORTS = 8;
  localparam int POINTS = 256;
  localparam int MODEL_LANES = 10;
  localparam int MAX_FRAMES = 96;
  localparam int FRAME_WORDS = 2 * MODEL_LANES * POINTS;
  localparam int EXPECTED_DEPTH = MAX_FRAMES * FRAME_WORDS;
  localparam int CARRIER_DEPTH = 1 << 16;
  localparam int META_DEPTH = 16 + MAX_FRAMES;
  localparam int SLOPE_DEPTH = 2 * 16 * MODEL_LANES;
  localparam int PATTERN_DEPTH = PORTS * MODEL_LANES * POINTS;
  localparam int MAX_EVENTS = 128;

  localparam logic [31:0] ID_VALUE = 32'h5442_4603;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_MAP = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_FRAMES = 12'h014;
  localparam logic [11:0] ADDR_ERRORS = 12'h018;
  localparam int LINK_TEST = 9;

  // the fft and the reorder alone take longer than this, so a frame mark
  // belongs to the latest strobe at least this far back
  localparam int MIN_LATENCY = 480;
  localparam int MAX_LATENCY = 560;

  // cycles from a configuration write to the last frame that must still show the old setting, and a bound
  // on the snapshot handshake (two four-phase rounds take under 16 cycles of each clock, 116 core cycles at 0.8 ns)
  localparam int BANK_MARGIN = 12;
  localparam int MAP_MARGIN = 2;
  localparam int CROSSING_CYCLES = 256;

  localparam int APB_TIMEOUT = 400;
  localparam real WATCHDOG_NS = 300000.0;
  localparam real LONG_WATCHDOG_NS = 600000.0;

  // dut ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic        carrier_valid = 1'b0;
  logic        carrier_frame = 1'b0;
  logic [11:0] carrier_i = '0;
  logic [11:0] carrier_q = '0;
  logic [7:0]  elem_valid;
  logic [7:0]  elem_frame;
  logic [95:0] elem_i;
  logic [95:0] elem_q;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [2:0]  apb_pprot = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tbf dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .carrier_valid(carrier_valid),
    .carrier_frame(carrier_frame),
    .carrier_i(carrier_i),
    .carrier_q(carrier_q),
    .elem_valid(elem_valid),
    .elem_frame(elem_frame),
    .elem_i(elem_i),
    .elem_q(elem_q),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pprot(apb_pprot),
    .apb_pstrb(apb_pstrb),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection
  string test_name;
  string case_name;
  string vector_dir;
  real period_ns;
  real apb_phase_ns;

  // clocks, started once the plusargs are read
  localparam real APB_PERIOD_NS = 5.0;

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.001;
    #(apb_phase_ns);
    forever #(APB_PERIOD_NS / 2.0) clk_apb = ~clk_apb;
  end

  longint cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // latest rising clk_core edge and the period between the last two
  realtime core_rise_time = 0.0;
  realtime core_period_time = 0.0;

  always @(posedge clk_core) begin
    core_period_time = $realtime - core_rise_time;
    core_rise_time = $realtime;
  end

  // failures
  int errors = 0;

  function automatic void fail(input string reason);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %s (%0t, cycle %0d)", reason, $time, cycle);
  endfunction

  initial begin
    #0.001;
    #(test_name == "error_counts" ? LONG_WATCHDOG_NS : WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // vectors
  logic [31:0] meta [0:META_DEPTH-1];
  logic [26:0] carrier_mem [0:CARRIER_DEPTH-1];
  logic [24:0] expected_mem [0:EXPECTED_DEPTH-1];
  logic [24:0] slope_mem [0:SLOPE_DEPTH-1];

  int lanes = 0;
  int frame_count;
  int carrier_cycles;
  int core_reset_at;
  longint strobe_cycle [MAX_FRAMES];
  bit unspecified [MAX_FRAMES];

  task automatic load_vectors(input string name);
    string path;

    case_name = name;
    for (int i = 0; i < META_DEPTH; i++)
      meta[i] = 32'hFFFF_FFFF;
    path = $sformatf("%s/%s/meta.hex", vector_dir, name);
    $readmemh(path, meta);
    if (meta[0] === 32'hFFFF_FFFF || $isunknown(meta[0])) begin
      fail($sformatf("cannot read %s", path));
      finish_run();
    end
    frame_count = int'(meta[0]);
    carrier_cycles = int'(meta[1]);
    core_reset_at = int'(meta[7]);
    if (frame_count < 1 || frame_count > MAX_FRAMES || carrier_cycles < 1 || carrier_cycles > CARRIER_DEPTH) begin
      fail($sformatf("%s: %0d frames or %0d carrier cycles out of range", path, frame_count, carrier_cycles));
      finish_run();
    end
    for (int f = 0; f < frame_count; f++) begin
      if (meta[16 + f] === 32'hFFFF_FFFF) begin
        fail($sformatf("%s: no strobe for frame %0d", path, f));
        finish_run();
      end
      unspecified[f] = meta[16 + f][31];
    end

    for (int i = 0; i < CARRIER_DEPTH; i++)
      carrier_mem[i] = 27'h400_0000;
    path = $sformatf("%s/%s/carrier.hex", vector_dir, name);
    $readmemh(path, carrier_mem);
    if (carrier_mem[carrier_cycles - 1][26] !== 1'b0) begin
      fail($sformatf("%s holds fewer than %0d lines", path, carrier_cycles));
      finish_run();
    end

    for (int i = 0; i < SLOPE_DEPTH; i++)
      slope_mem[i] = 25'h100_0000;
    path = $sformatf("%s/%s/slopes.hex", vector_dir, name);
    $readmemh(path, slope_mem);
    if (slope_mem[SLOPE_DEPTH - 1][24] !== 1'b0) begin
      fail($sformatf("%s holds fewer than %0d lines", path, SLOPE_DEPTH));
      finish_run();
    end

    for (int i = 0; i < EXPECTED_DEPTH; i++)
      expected_mem[i] = 25'h100_0000;
    path = $sformatf("%s/%s/expected.hex", vector_dir, name);
    $readmemh(path, expected_mem);
    if (expected_mem[frame_count * FRAME_WORDS - 1][24] !== 1'b0) begin
      fail($sformatf("%s holds fewer than %0d lines", path, frame_count * FRAME_WORDS));
      finish_run();
    end
  endtask

  // link test pattern of each port and lane, from the model
  logic [24:0] pattern_mem [0:PATTERN_DEPTH-1];
  bit pattern_loaded = 1'b0;

  task automatic load_pattern();
    string path;

    for (int i = 0; i < PATTERN_DEPTH; i++)
      pattern_mem[i] = 25'h100_0000;
    path = $sformatf("%s/link_test/pattern.hex", vector_dir);
    $readmemh(path, pattern_mem);
    if (pattern_mem[PATTERN_DEPTH - 1][24] !== 1'b0) begin
      fail($sformatf("%s holds fewer than %0d lines", path, PATTERN_DEPTH));
      finish_run();
    end
    pattern_loaded = 1'b1;
  endtask

  function automatic logic [23:0] pattern_word(input int port, input int lane, input int index);
    return pattern_mem[(port * MODEL_LANES + lane) * POINTS + index][23:0];
  endfunction

  function automatic logic [23:0] expected_word(input int frame, input int bank, input int lane, input int index);
    return expected_mem[((frame * 2 + bank) * MODEL_LANES + lane) * POINTS + index][23:0];
  endfunction

  function automatic logic [23:0] slope_word(input int bank, input int group, input int lane);
    return slope_mem[(bank * 16 + group) * MODEL_LANES + lane][23:0];
  endfunction

  // waiting
  task automatic wait_core(input longint count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(negedge clk_core);
  endtask

  task automatic wait_apb(input int count);
    repeat (count) @(negedge clk_apb);
  endtask

  // apb master
  logic [31:0] apb_rdata;
  bit apb_error;
  int apb_waits;
  longint apb_done_cycle;
  int apb_accesses = 0;
  bit apb_in_access = 1'b0;
  bit apb_abandoned = 1'b0;

  realtime apb_rise_time = 0.0;

  // the apb domain's synchronized reset acts from the second rising clk_apb edge after rst_apb_n falls
  longint apb_edges = 0;
  longint apb_reset_edge = -1;

  always @(posedge clk_apb)
    apb_edges <= apb_edges + 1;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, input logic [2:0] protection);
    longint setup_edge;

    @(negedge clk_apb);
    setup_edge = apb_edges;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = protection;

    @(negedge clk_apb);
    apb_penable = 1'b1;
    apb_in_access = 1'b1;
    apb_waits = 0;
    apb_abandoned = 1'b0;
    while (apb_pready !== 1'b1) begin
      if (!rst_apb_n || (apb_reset_edge > setup_edge && apb_edges >= apb_reset_edge)) begin
        apb_abandoned = 1'b1;
        break;
      end
      if ($isunknown(apb_pready))
        fail($sformatf("apb_pready unknown during access to 0x%03h", address));
      if (apb_waits >= APB_TIMEOUT) begin
        fail($sformatf("apb access to 0x%03h got no pready in %0d cycles", address, APB_TIMEOUT));
        break;
      end
      apb_waits++;
      @(negedge clk_apb);
    end
    if (apb_abandoned) begin
      apb_error = 1'b1;
      apb_rdata = 32'h0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_in_access = 1'b0;
      return;
    end
    apb_done_cycle = cycle;
    if (!address[11] && apb_waits != 0 && $realtime - apb_rise_time > 10 * APB_PERIOD_NS)
      fail($sformatf("local register 0x%03h took %0d wait cycles", address, apb_waits));
    apb_rdata = apb_prdata;
    apb_error = apb_pslverr;
    if ($isunknown(apb_pslverr))
      fail($sformatf("apb_pslverr unknown at the end of an access to 0x%03h", address));
    if (!write && !apb_pslverr && $isunknown(apb_prdata))
      fail($sformatf("read of 0x%03h returned unknown data %h", address, apb_prdata));
    apb_accesses++;

    @(negedge clk_apb);
    apb_in_access = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data, 4'hF, 3'b000);
  endtask

  task automatic apb_read(input logic [11:0] address);
    apb_access(1'b0, address, 32'h0, 4'h0, 3'b000);
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input bit error, input string what);
    apb_write(address, data);
    if (apb_error !== error)
      fail($sformatf("%s: write of %h to 0x%03h ended with pslverr %b, expected %b", what, data, address, apb_error, error));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask, input string what);
    apb_read(address);
    if (apb_error !== 1'b0)
      fail($sformatf("%s: read of 0x%03h ended with pslverr", what, address));
    else if ((apb_rdata & mask) !== (data & mask))
      fail($sformatf("%s: read of 0x%03h gave %h, expected %h (mask %h)", what, address, apb_rdata, data, mask));
  endtask

  // polls a status register until the masked value appears; the status copy is a few cycles old
  task automatic poll(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask, input int limit,
                      input string what);
    int tries;

    tries = 0;
    forever begin
      apb_read(address);
      if (!apb_error && (apb_rdata & mask) === (data & mask))
        break;
      tries++;
      if (tries >= limit) begin
        fail($sformatf("%s: 0x%03h reads %h (pslverr %b), waiting for %h under mask %h", what, address, apb_rdata,
                       apb_error, data, mask));
        break;
      end
    end
  endtask

  function automatic logic [11:0] slope_address(input int bank, input int group, input int lane);
    return 12'h800 | 12'(bank << 10) | 12'(group << 6) | 12'(lane << 2);
  endfunction

  task automatic slope_write(input int bank, input int group, input int lane, input logic [23:0] data, input bit error,
                             input string what);
    expect_write(slope_address(bank, group, lane), {8'h00, data}, error, what);
  endtask

  task automatic slope_check(input int bank, input int group, input int lane, input logic [23:0] data, input string what);
    expect_read(slope_address(bank, group, lane), {8'h00, data}, 32'hFFFF_FFFF, what);
  endtask

  task automatic load_bank(input int bank, input logic [9:0] lane_set);
    for (int group = 0; group < 16; group++)
      for (int lane = 0; lane < lanes; lane++)
        if (lane_set[lane])
          slope_write(bank, group, lane, slope_word(bank, group, lane), 1'b0, $sformatf("loading bank %0d", bank));
  endtask

  task automatic check_bank(input int bank, input logic [9:0] lane_set);
    for (int group = 0; group < 16; group++)
      for (int lane = 0; lane < lanes; lane++)
        if (lane_set[lane])
          slope_check(bank, group, lane, slope_word(bank, group, lane), $sformatf("bank %0d read-back", bank));
  endtask

  logic [11:0] unmapped_offsets [4] = '{12'h01C, 12'h020, 12'h400, 12'h7FC};

  // configuration history, as written over apb
  logic [31:0] control_shadow = '0;
  logic [31:0] map_shadow = '0;
  int config_count = 1;
  longint config_cycle [MAX_EVENTS];
  logic [31:0] config_control [MAX_EVENTS];
  logic [31:0] config_map [MAX_EVENTS];

  initial begin
    config_cycle[0] = -1_000_000;
    config_control[0] = '0;
    config_map[0] = '0;
  end

  function automatic void record_config(input longint at);
    if (config_count >= MAX_EVENTS) begin
      fail("too many configuration changes in one run");
      return;
    end
    config_cycle[config_count] = at;
    config_control[config_count] = control_shadow;
    config_map[config_count] = map_shadow;
    config_count++;
  endfunction

  task automatic write_control(input logic [31:0] data);
    expect_write(ADDR_CONTROL, data, 1'b0, "CONTROL");
    if (!apb_error) begin
      control_shadow = data & 32'h3FF;
      record_config(apb_done_cycle);
    end
  endtask

  task automatic write_map(input logic [31:0] data);
    expect_write(ADDR_MAP, data, 1'b0, "MAP");
    if (!apb_error) begin
      map_shadow = data;
      record_config(apb_done_cycle);
    end
  endtask

  // windows of cycles: frames may be cut short, no valid bin may leave, a missing frame is excused, or a
  // frame may come from a strobe that the model leaves out
  localparam int CUT = 0;
  localparam int QUIET = 1;
  localparam int EXCUSED = 2;
  localparam int UNLISTED = 3;

  // each core reset takes three
  localparam int MAX_WINDOWS = 256;

  int window_count = 0;
  int window_kind [MAX_WINDOWS];
  longint window_from [MAX_WINDOWS];
  longint window_to [MAX_WINDOWS];

  function automatic int open_window(input int kind, input longint from, input longint to);
    if (window_count >= MAX_WINDOWS) begin
      fail("too many windows in one run");
      return 0;
    end
    window_kind[window_count] = kind;
    window_from[window_count] = from;
    window_to[window_count] = to;
    window_count++;
    return window_count - 1;
  endfunction

  function automatic bit in_window(input int kind, input longint at);
    for (int i = 0; i < window_count; i++)
      if (window_kind[i] == kind && at >= window_from[i] && at <= window_to[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // resets
  int core_resets = 0;
  bit checks_on = 1'b0;

  // The ports close at the third rising edge after rst_core_n falls. They can open again no earlier than the
  // release at the fourth edge after it rises, plus 15 cycles to a boundary and the crossbar's 2 cycles.
  localparam int CLOSE_EDGES = 3;
  localparam int OPEN_EDGES = 4 + 15 + 2;

  longint closed_from = -1;
  longint open_from = -1;

  task automatic core_reset_pulse(input real width_ns);
    int quiet;
    int excused;

    void'(open_window(CUT, cycle, cycle + 8));
    quiet = open_window(QUIET, cycle + 9, cycle + 1_000_000);
    excused = open_window(EXCUSED, cycle, cycle + 1_000_000);
    closed_from = cycle + CLOSE_EDGES;
    open_from = -1;
    rst_core_n = 1'b0;
    #(width_ns);
    rst_core_n = 1'b1;
    open_from = cycle + OPEN_EDGES;
    window_to[quiet] = cycle + 300;
    window_to[excused] = cycle + MAX_LATENCY + 2 * POINTS;
    core_resets++;
  endtask

  task automatic apb_reset_pulse(input real width_ns);
    longint fall;

    fall = cycle;
    apb_reset_edge = apb_edges + 2;
    rst_apb_n = 1'b0;
    #(width_ns);
    rst_apb_n = 1'b1;
    apb_rise_time = $realtime;
    control_shadow = '0;
    map_shadow = '0;
    record_config(fall);
  endtask

  task automatic wait_core_rise(input int count);
    while (core_resets < count)
      @(negedge clk_apb);
  endtask

  // carrier
  bit carrier_on = 1'b0;
  longint carrier_start = -1;
  int carrier_index = 0;
  int carrier_end = CARRIER_DEPTH;
  int carrier_lead = 0;
  int carrier_frames = 0;
  int carrier_span = 0;

  always @(negedge clk_core) begin
    if (carrier_on && cycle >= carrier_start) begin
      carrier_index = int'(cycle - carrier_start);
      if (carrier_span > 0 && carrier_index >= carrier_lead) begin
        carrier_index = (carrier_index - carrier_lead) % carrier_span;
        carrier_index = carrier_index < carrier_frames * POINTS ? carrier_index + carrier_lead : CARRIER_DEPTH;
      end
      if (carrier_index < carrier_cycles && carrier_index < carrier_end)
        {carrier_valid, carrier_frame, carrier_i, carrier_q} = carrier_mem[carrier_index][25:0];
      else
        {carrier_valid, carrier_frame, carrier_i, carrier_q} = '0;
    end
  end

  // the model's core reset holds the pin low for 4 cycles
  localparam int RESET_PULSE_CYCLES = 4;

  task automatic start_carrier();
    @(negedge clk_core);
    carrier_start = cycle + 1;
    for (int f = 0; f < frame_count; f++)
      strobe_cycle[f] = carrier_start + longint'(meta[16 + f][30:0]);
    carrier_on = 1'b1;
    if (core_reset_at != 0)
      void'(open_window(UNLISTED, carrier_start + core_reset_at - MAX_LATENCY - POINTS, carrier_start + core_reset_at + 8));
    if (core_reset_at != 0)
      fork
        begin
          wait_until(carrier_start + core_reset_at);
          core_reset_pulse(RESET_PULSE_CYCLES * period_ns);
        end
      join_none
  endtask

  // The first frames of the case run again and again, each time after the given count of idle cycles, for as long as
  // a run needs traffic. Every frame but the first has an old half that the model does not give, so the ports must be
  // disabled, and the frames are not matched to strobes.
  task automatic loop_carrier(input int frames, input int idle);
    carrier_lead = int'(meta[16][30:0]);
    for (int f = 0; f < frames; f++)
      if (int'(meta[16 + f][30:0]) != carrier_lead + f * POINTS) begin
        fail($sformatf("case %s does not strobe every %0d cycles and cannot be looped", case_name, POINTS));
        finish_run();
      end
    carrier_frames = frames;
    carrier_span = frames * POINTS + idle;
    carrier_end = CARRIER_DEPTH;
    start_carrier();
  endtask

  task automatic stop_carrier();
    @(negedge clk_core);
    carrier_span = 0;
    carrier_end = 0;
  endtask

  // strobes of the looped carrier presented in cycles from to to
  function automatic int loop_strobes(input longint from, input longint to);
    int count;
    longint strobe;

    count = 0;
    if (carrier_span <= 0)
      return 0;
    for (longint pass = carrier_start + carrier_lead; pass <= to; pass += carrier_span)
      for (int f = 0; f < carrier_frames; f++) begin
        strobe = pass + f * POINTS;
        if (strobe >= from && strobe <= to)
          count++;
      end
    return count;
  endfunction

  // element monitor
  int frame_latency = -1;
  bit frame_seen [PORTS][MAX_FRAMES];
  logic [19:0] frame_match [PORTS][MAX_FRAMES];
  logic [MODEL_LANES-1:0] frame_pattern [PORTS][MAX_FRAMES];
  longint frame_mark [PORTS][MAX_FRAMES];
  bit in_frame [PORTS];
  int frame_bin [PORTS];
  int frame_index [PORTS];
  logic [19:0] match [PORTS];
  logic [MODEL_LANES-1:0] pattern_hit [PORTS];
  longint last_mark [PORTS];
  longint longest_interval = 0;
  longint first_mark = -1;
  longint last_frame_end = -1;
  longint full_cycles = 0;
  logic [7:0] figure_ports = '0;

  initial
    for (int p = 0; p < PORTS; p++) begin
      in_frame[p] = 1'b0;
      last_mark[p] = -1;
      for (int f = 0; f < MAX_FRAMES; f++)
        frame_seen[p][f] = 1'b0;
    end

  function automatic int frame_of(input longint mark);
    for (int f = frame_count - 1; f >= 0; f--)
      if (carrier_start >= 0 && strobe_cycle[f] <= mark - MIN_LATENCY)
        return f;
    return -1;
  endfunction

  function automatic void watch_port(input int p);
    logic valid;
    logic mark;
    logic [23:0] sample;
    int f;
    longint latency;

    valid = elem_valid[p];
    mark = elem_frame[p];
    sample = {elem_i[12 * p +: 12], elem_q[12 * p +: 12]};

    if (!valid) begin
      if (mark !== 1'b0 || sample !== 24'h0)
        fail($sformatf("port %0d without a valid bin drives frame %b and data %h", p, mark, sample));
      if (in_frame[p]) begin
        in_frame[p] = 1'b0;
        if (!in_window(CUT, cycle))
          fail($sformatf("port %0d: frame %0d ends after %0d bins", p, frame_index[p], frame_bin[p]));
      end
      return;
    end

    if (in_window(QUIET, cycle))
      fail($sformatf("port %0d drives a valid bin while the core should be quiet", p));

    if (mark) begin
      if (in_frame[p])
        fail($sformatf("port %0d: frame mark after %0d bins of frame %0d", p, frame_bin[p], frame_index[p]));
      in_frame[p] = 1'b0;
      f = frame_of(cycle);
      if (frame_latency >= 0 && in_window(UNLISTED, cycle) && (f < 0 || cycle - strobe_cycle[f] != frame_latency)) begin
        in_frame[p] = 1'b1;
        frame_bin[p] = 1;
        frame_index[p] = -1;
        return;
      end
      if (f < 0) begin
        fail($sformatf("port %0d: frame mark with no strobe %0d or more cycles before", p, MIN_LATENCY));
        return;
      end
      latency = cycle - strobe_cycle[f];
      if (frame_latency < 0) begin
        frame_latency = int'(latency);
        $display("frame %0d reaches port %0d after %0d cycles", f, p, latency);
      end
      if (latency != frame_latency)
        fail($sformatf("port %0d: frame %0d arrives after %0d cycles, others after %0d", p, f, latency, frame_latency));
      if (latency > MAX_LATENCY)
        fail($sformatf("port %0d: frame %0d arrives after %0d cycles, above %0d", p, f, latency, MAX_LATENCY));
      if (frame_seen[p][f])
        fail($sformatf("port %0d: frame %0d seen twice", p, f));
      if (figure_ports[p]) begin
        if (last_mark[p] >= 0 && cycle - last_mark[p] > longest_interval)
          longest_interval = cycle - last_mark[p];
        if (first_mark < 0)
          first_mark = cycle;
      end
      last_mark[p] = cycle;
      in_frame[p] = 1'b1;
      frame_bin[p] = 0;
      frame_index[p] = f;
      match[p] = '1;
      pattern_hit[p] = pattern_loaded ? '1 : '0;
      frame_mark[p][f] = cycle;
    end else if (!in_frame[p]) begin
      fail($sformatf("port %0d: valid bin outside a frame", p));
      return;
    end

    f = frame_index[p];
    if (f < 0) begin
      frame_bin[p]++;
      if (frame_bin[p] == POINTS)
        in_frame[p] = 1'b0;
      return;
    end
    if (!unspecified[f])
      for (int bank = 0; bank < 2; bank++)
        for (int lane = 0; lane < MODEL_LANES; lane++)
          if (lane >= lanes || sample !== expected_word(f, bank, lane, frame_bin[p]))
            match[p][bank * MODEL_LANES + lane] = 1'b0;
    for (int lane = 0; lane < MODEL_LANES; lane++)
      if (lane >= lanes || sample !== pattern_word(p, lane, frame_bin[p]))
        pattern_hit[p][lane] = 1'b0;

    frame_bin[p]++;
    if (frame_bin[p] == POINTS) begin
      in_frame[p] = 1'b0;
      frame_seen[p][f] = 1'b1;
      frame_match[p][f] = match[p];
      frame_pattern[p][f] = pattern_hit[p];
      if (figure_ports[p] && cycle > last_frame_end)
        last_frame_end = cycle;
    end
  endfunction

  // every port low after a core reset until a frame mark opens the ports
  function automatic void watch_closed();
    if (closed_from < 0 || cycle < closed_from)
      return;
    if (open_from >= 0 && cycle >= open_from && (elem_valid & elem_frame) != '0) begin
      closed_from = -1;
      return;
    end
    if (elem_valid !== '0 || elem_frame !== '0 || elem_i !== '0 || elem_q !== '0)
      fail($sformatf("ports drive valid %b frame %b i %h q %h %0d cycles after the core reset acted, before they may open",
                     elem_valid, elem_frame, elem_i, elem_q, cycle - closed_from));
  endfunction

  always @(negedge clk_core) begin
    if (checks_on) begin
      if ($isunknown(elem_valid) || $isunknown(elem_frame))
        fail($sformatf("unknown element control: valid %b frame %b", elem_valid, elem_frame));
      watch_closed();
      for (int p = 0; p < PORTS; p++)
        watch_port(p);
      if (first_mark >= 0 && figure_ports != 0 && (elem_valid & figure_ports) == figure_ports)
        full_cycles++;
      if (errors > 200)
        finish_run();
    end
  end

  always @(negedge clk_apb)
    if (checks_on && ($isunknown(apb_pready) || $isunknown(apb_pslverr)))
      fail($sformatf("unknown apb control: pready %b pslverr %b", apb_pready, apb_pslverr));

  // read data only in the last cycle of a read without an error, which for a read that its master dropped at a fall
  // of rst_apb_n can come in the cycle before the synchronized reset asserts
  bit read_dropped = 1'b0;

  always @(posedge clk_apb)
    if (checks_on && rst_apb_n && apb_prdata !== 32'h0
        && !(apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && apb_pslverr === 1'b0)
        && !(read_dropped && apb_pready === 1'b1 && apb_pslverr === 1'b0))
      fail($sformatf("apb_prdata is %h outside the last cycle of a read", apb_prdata));

  // frame judgement against the configuration history
  // a setting written at t is in force for no frame leaving by t + margin, may be for the first frame
  // after that when the crossing is still under way, and is for every later one
  function automatic longint first_boundary(input longint after);
    for (int f = 0; f < frame_count; f++)
      if (strobe_cycle[f] + frame_latency > after)
        return strobe_cycle[f] + frame_latency;
    return longint'(1) << 60;
  endfunction

  function automatic void config_range(input longint at, input int margin, output int low, output int high);
    low = 0;
    high = 0;
    for (int i = 1; i < config_count; i++) begin
      if (first_boundary(config_cycle[i] + margin) < at || config_cycle[i] + CROSSING_CYCLES < at)
        low = i;
      if (config_cycle[i] + margin < at)
        high = i;
    end
  endfunction

  function automatic void check_frames(input longint last_cycle);
    int low;
    int high;
    int bank_low;
    int bank_high;
    int judged;
    longint at;
    bit may_on;
    bit must_on;
    bit matched;
    logic [1:0] banks;
    logic [1:0] port_banks;
    logic [1:0] common;
    bit any_present;
    logic [1:0] shown_bank;
    int lane;
    bit port_pattern;
    logic [PORTS-1:0] pattern_ports;
    logic [PORTS-1:0] steered_ports;

    shown_bank = 2'b00;
    if (frame_latency < 0) begin
      fail("no frame reached any port");
      return;
    end
    judged = 0;
    for (int f = 0; f < frame_count; f++) begin
      at = strobe_cycle[f] + frame_latency;
      if (at + POINTS > last_cycle)
        continue;
      config_range(at, MAP_MARGIN, low, high);
      config_range(at, BANK_MARGIN, bank_low, bank_high);
      banks = '0;
      for (int i = bank_low; i <= bank_high; i++)
        banks[config_control[i][8]] = 1'b1;
      common = banks;
      any_present = 1'b0;
      pattern_ports = '0;
      steered_ports = '0;
      for (int p = 0; p < PORTS; p++) begin
        may_on = 1'b0;
        must_on = 1'b1;
        for (int i = low; i <= high; i++) begin
          if (config_control[i][p])
            may_on = 1'b1;
          else
            must_on = 1'b0;
        end
        if (frame_seen[p][f]) begin
          judged++;
          if (!may_on) begin
            fail($sformatf("frame %0d reached port %0d, which was disabled", f, p));
            continue;
          end
          if (unspecified[f])
            continue;
          matched = 1'b0;
          port_banks = '0;
          port_pattern = 1'b0;
          for (int i = low; i <= high; i++)
            if (config_control[i][p]) begin
              lane = int'(config_map[i][4 * p +: 4]);
              if (config_control[i][LINK_TEST]) begin
                if (frame_pattern[p][f][lane]) begin
                  matched = 1'b1;
                  port_pattern = 1'b1;
                end
              end else begin
                for (int bank = 0; bank < 2; bank++)
                  if (banks[bank] && frame_match[p][f][bank * MODEL_LANES + lane]) begin
                    matched = 1'b1;
                    port_banks[bank] = 1'b1;
                  end
              end
            end
          if (!matched) begin
            fail($sformatf("frame %0d at port %0d matches no allowed lane and bank (banks %b, lane matches %b, pattern %b)",
                           f, p, banks, frame_match[p][f], frame_pattern[p][f]));
            continue;
          end
          if (port_pattern) begin
            pattern_ports[p] = 1'b1;
            continue;
          end
          steered_ports[p] = 1'b1;
          any_present = 1'b1;
          common &= port_banks;
        end else if (must_on && !in_window(EXCUSED, at)) begin
          fail($sformatf("frame %0d (strobe at cycle %0d) missing at port %0d", f, strobe_cycle[f], p));
        end
      end
      if (pattern_ports != 0 && steered_ports != 0)
        fail($sformatf("frame %0d is a pattern frame at ports %b and steered at ports %b", f, pattern_ports,
                       steered_ports));
      if (any_present && common == 2'b00)
        fail($sformatf("frame %0d is steered from different banks at different ports", f));
      if (any_present && common != 2'b11 && common != 2'b00 && common != shown_bank) begin
        $display("frame %0d onwards steered from bank %0d", f, common[1]);
        shown_bank = common;
      end
    end
    $display("%0d frames judged at the ports", judged);
    if (judged == 0)
      fail("no frame was judged");
  endfunction

  task automatic wait_frames_out();
    longint last;

    last = strobe_cycle[frame_count - 1] + (frame_latency < 0 ? MAX_LATENCY : frame_latency) + POINTS + 200;
    wait_until(last);
  endtask

  task automatic wait_latency();
    while (frame_latency < 0 && cycle < carrier_start + MAX_LATENCY + POINTS)
      @(negedge clk_core);
    if (frame_latency < 0) begin
      fail("no frame reached any port");
      finish_run();
    end
  endtask

  function automatic longint frame_out(input int f);
    return strobe_cycle[f] + frame_latency;
  endfunction

  // first frame whose bin 0 leaves at least a given number of cycles from now
  function automatic int next_frame(input longint distance);
    for (int f = 0; f < frame_count; f++)
      if (frame_out(f) > cycle + distance)
        return f;
    return frame_count;
  endfunction

  // status counters against the model
  task automatic check_counters();
    logic [31:0] frames_word;
    logic [31:0] errors_word;

    frames_word = {meta[5][15:0], meta[6][15:0]};
    errors_word = {8'h00, meta[4][7:0], meta[3][7:0], meta[2][7:0]};
    poll(ADDR_FRAMES, frames_word, 32'hFFFF_FFFF, 20, "FRAMES against the model");
    poll(ADDR_ERRORS, errors_word, 32'h00FF_FFFF, 20, "ERRORS against the model");

    // with the carrier idle the counts hold, so every later copy of them must agree
    repeat (8) begin
      expect_read(ADDR_FRAMES, frames_word, 32'hFFFF_FFFF, "FRAMES held after the traffic");
      expect_read(ADDR_ERRORS, errors_word, 32'hFFFF_FFFF, "ERRORS held after the traffic");
    end
  endtask

  // bring-up
  function automatic logic [31:0] spread_map(input int first, input int step);
    logic [31:0] value;

    value = '0;
    if (lanes < 1)
      fail("lane map built before CONFIG was read");
    else
      for (int p = 0; p < PORTS; p++)
        value[4 * p +: 4] = 4'((first + step * p + 4 * lanes) % lanes);
    return value;
  endfunction

  task automatic start_resets();
    #40.3;
    rst_apb_n = 1'b1;
    apb_rise_time = $realtime;
    #7.1;
    rst_core_n = 1'b1;
    checks_on = 1'b1;
    wait_apb(12);
  endtask

  task automatic read_identity();
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_read(ADDR_CONFIG);
    lanes = int'(apb_rdata[3:0]);
    if (apb_error || apb_rdata[7:4] !== 4'd8 || lanes < 6 || lanes > 10) begin
      fail($sformatf("CONFIG reads %h (pslverr %b): lanes must be 6 to 10 and ports 8", apb_rdata, apb_error));
      finish_run();
    end
    $display("%0d lanes, case %s, test %s", lanes, case_name, test_name);
  endtask

  // loads bank 1 and requests it before traffic, so that frame 0 already commits it
  task automatic bring_up(input logic [7:0] enables, input logic [31:0] map);
    expect_write(ADDR_STATUS, 32'h10, 1'b0, "STATUS clear");
    poll(ADDR_STATUS, 32'h0, 32'h1F, 40, "STATUS after bring-up");
    load_bank(1, '1);
    write_map(map);
    write_control({23'h0, 1'b1, enables});
    poll(ADDR_STATUS, 32'h2, 32'h0F, 40, "bring-up swap pending before traffic");
    figure_ports = enables;
  endtask

  // runs
  task automatic run_workload();
    start_resets();
    read_identity();
    bring_up(8'hFF, spread_map(lanes - 1, -1));
    start_carrier();
    wait_frames_out();
    check_counters();
    poll(ADDR_STATUS, 32'h1, 32'h0F, 20, "STATUS after traffic");
    repeat (4)
      expect_read(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS held after traffic");
    check_frames(cycle);
    report_figures();
  endtask

  // bank 0 can only be written once the first frame has committed bank 1, so it is loaded during traffic
  // for two lanes, which the eight ports share
  task automatic run_swap();
    int first;
    logic [23:0] original;
    logic [9:0] lane_set;
    logic [31:0] map_value;

    start_resets();
    read_identity();
    lane_set = '0;
    lane_set[0] = 1'b1;
    lane_set[lanes - 1] = 1'b1;
    for (int p = 0; p < PORTS; p++)
      map_value[4 * p +: 4] = p[0] ? 4'(lanes - 1) : 4'd0;

    // bank 0 is committed and requested after reset
    slope_write(0, 0, 0, 24'h00_1234, 1'b1, "write to the committed bank before traffic");
    load_bank(1, '1);
    write_map(map_value);

    // bring-up swap
    write_control(32'h1FF);
    original = slope_word(1, 5, 1);
    slope_write(1, 5, 1, ~original, 1'b1, "write to the requested bank");
    slope_check(1, 5, 1, original, "refused write to the requested bank");
    slope_write(0, 0, 0, 24'h00_1234, 1'b1, "write to the committed bank while a swap is pending");
    figure_ports = 8'hFF;

    start_carrier();
    poll(ADDR_STATUS, 32'h1, 32'h03, 400, "bank 1 active after the first frame");
    original = slope_word(1, 15, lanes - 1);
    slope_write(1, 15, lanes - 1, ~original, 1'b1, "write to the active bank");
    slope_check(1, 15, lanes - 1, original, "refused write to the active bank");
    load_bank(0, lane_set);
    wait_latency();

    // request placed well before the group 0 read
    first = next_frame(400);
    if (first + 6 >= frame_count) begin
      fail($sformatf("case %s is too short for three swaps after loading bank 0 (frame %0d of %0d)", case_name, first,
                     frame_count));
      finish_run();
    end
    wait_until(frame_out(first) - 200);
    write_control(32'h0FF);
    $display("swap to bank 0 requested %0d cycles before frame %0d", frame_out(first) - apb_done_cycle, first);
    original = slope_word(0, 9, 0);
    slope_write(0, 9, 0, ~original, 1'b1, "write to the requested bank during traffic");
    slope_check(0, 9, 0, original, "refused write to the requested bank during traffic");

    // request placed at the group 0 read
    wait_until(frame_out(first + 2) - 28);
    write_control(32'h1FF);
    $display("swap to bank 1 requested %0d cycles before frame %0d", frame_out(first + 2) - apb_done_cycle, first + 2);

    // request placed after the group 0 read
    wait_until(frame_out(first + 4) + 8);
    write_control(32'h0FF);
    $display("swap to bank 0 requested %0d cycles after frame %0d", apb_done_cycle - frame_out(first + 4), first + 4);

    wait_frames_out();
    poll(ADDR_STATUS, 32'h0, 32'h03, 20, "bank 0 active after the last swap");
    check_bank(0, lane_set);
    check_bank(1, '1);
    check_frames(cycle);
    swap_series();
  endtask

  // Each status copy is taken in one core cycle, so bit 0 never shows a bank that bit 1 still reports as pending. A
  // commit leaves one core cycle in which a copy could show that pair, and a copy is taken once in a status round of
  // 7 clk_apb periods. The carrier repeats two frames and some idle cycles, so that the commits, one at the first
  // frame of every repeat, move against the rounds by half a core cycle to a whole one each time and meet every core
  // cycle of a round in turn. Each request is written once STATUS shows the last swap done and after the second
  // frame's commit. The ports are disabled.
  localparam int SWAP_TOGGLES = 100;
  localparam int SWAP_LEAD = 200;
  localparam int SWAP_READS = 200;
  localparam int STATUS_ROUND_PERIODS = 7;
  localparam int COMMIT_AHEAD = 10;

  task automatic swap_series();
    bit bank;
    bit done;
    int reads;
    int shown;
    int total;
    int rounds;
    int spacing;
    real round;
    longint commit;

    if (frame_latency < 0) begin
      fail("no frame latency for the swap series");
      return;
    end
    round = STATUS_ROUND_PERIODS * APB_PERIOD_NS / core_period_time;
    rounds = int'($ceil(2 * POINTS / round));
    spacing = int'($floor(rounds * round)) + (rounds * round - $floor(rounds * round) < 0.5 ? 1 : 0);
    bank = control_shadow[8];
    write_control({23'h0, bank, 8'h00});
    loop_carrier(2, spacing - 2 * POINTS);
    commit = carrier_start + carrier_lead + frame_latency - CROSSBAR_CYCLES - COMMIT_AHEAD;
    wait_until(commit - SWAP_LEAD);
    total = 0;
    shown = 0;
    for (int toggle = 0; toggle < SWAP_TOGGLES; toggle++) begin
      bank = !bank;
      write_control({23'h0, bank, 8'h00});
      done = 1'b0;
      reads = 0;
      while (!done || cycle < commit + spacing - SWAP_LEAD) begin
        apb_read(ADDR_STATUS);
        reads++;
        if (apb_error) begin
          fail($sformatf("STATUS read ended with pslverr during swap %0d", toggle));
        end else if (apb_rdata[1:0] == {1'b1, bank}) begin
          shown++;
          fail($sformatf("swap %0d to bank %0d: STATUS reads %h, the new bank with the swap still pending", toggle,
                         bank, apb_rdata));
        end else if (apb_rdata[1:0] == {1'b0, bank}) begin
          done = 1'b1;
        end else if (done) begin
          fail($sformatf("swap %0d to bank %0d: STATUS reads %h after it showed the swap done", toggle, bank,
                         apb_rdata));
        end
        if (!done && reads >= SWAP_READS) begin
          fail($sformatf("swap %0d to bank %0d not shown done in %0d STATUS reads", toggle, bank, SWAP_READS));
          break;
        end
      end
      total += reads;
      commit += spacing;
    end
    stop_carrier();
    $display("%0d swaps %0d cycles apart, a status round of %0.2f cycles, %0d STATUS reads, %0d with the new bank and the swap pending",
             SWAP_TOGGLES, spacing, round, total, shown);
  endtask

  task automatic run_phases();
    start_resets();
    read_identity();
    bring_up(8'hFF, spread_map(0, 1));
    start_carrier();
    wait_latency();
    wait_until(frame_out(frame_count / 2) - 100);
    write_map(spread_map(lanes - 1, -1));
    wait_frames_out();
    check_frames(cycle);
  endtask

  task automatic run_core_reset();
    if (core_reset_at == 0) begin
      fail($sformatf("case %s has no core reset", case_name));
      finish_run();
    end
    start_resets();
    read_identity();
    bring_up(8'hFF, spread_map(lanes - 1, -1));
    start_carrier();
    wait_core_rise(1);

    // slope access in the core's release window
    @(posedge clk_apb);
    apb_read(slope_address(1, 0, 0));
    if (apb_error !== 1'b1)
      fail("slope read in the first cycle after the core reset did not end with pslverr");

    wait_apb(40);
    expect_read(ADDR_CONTROL, control_shadow, 32'hFFFF_FFFF, "CONTROL after the core reset");
    expect_read(ADDR_MAP, map_shadow, 32'hFFFF_FFFF, "MAP after the core reset");
    poll(ADDR_STATUS, 32'h10, 32'h14, 20, "core reset seen after the core reset");
    expect_write(ADDR_STATUS, 32'h0, 1'b0, "STATUS write of 0");
    expect_read(ADDR_STATUS, 32'h10, 32'h10, "core reset seen after writing 0");
    apb_access(1'b1, ADDR_STATUS, 32'h10, 4'h7, 3'b000);
    if (apb_error !== 1'b1)
      fail("STATUS clear with pstrb 7 was not refused");
    expect_read(ADDR_STATUS, 32'h10, 32'h10, "core reset seen after a refused clear");
    expect_write(ADDR_STATUS, 32'h10, 1'b0, "STATUS clear");
    poll(ADDR_STATUS, 32'h00, 32'h10, 20, "core reset seen cleared");
    slope_check(1, 0, 0, slope_word(1, 0, 0), "slope entry after the core reset");
    slope_check(1, 15, lanes - 1, slope_word(1, 15, lanes - 1), "slope entry after the core reset");

    wait_frames_out();
    if (in_window(EXCUSED, strobe_cycle[frame_count - 1] + frame_latency))
      fail("no frame of the case leaves after the core reset's excused window");
    check_counters();
    check_frames(cycle);
  endtask

  task automatic run_apb_reset();
    int first;
    logic [31:0] new_map;

    start_resets();
    read_identity();
    bring_up(8'hFF, spread_map(lanes - 1, -1));
    start_carrier();
    wait_latency();
    first = next_frame(300);
    if (first + 8 >= frame_count) begin
      fail($sformatf("case %s is too short for the apb reset", case_name));
      finish_run();
    end

    // the reset abandons an outstanding slope write, which may or may not have been applied
    slope_write(0, 7, 1, slope_word(0, 7, 1), 1'b0, "slope write before the apb reset");
    wait_until(frame_out(first) - 117);
    fork
      apb_write(slope_address(0, 7, 1), {8'h00, ~slope_word(0, 7, 1)});
      begin
        wait (apb_in_access);
        #3.1;
        apb_reset_pulse(23.3);
      end
    join
    if (!apb_abandoned)
      fail("the slope write was not outstanding when the apb reset came");

    // write in the first cycle after the reset: it waits, then completes
    @(posedge clk_apb);
    new_map = spread_map(1, 3);
    write_map(new_map);
    if (apb_waits < 1)
      fail("MAP write in the first cycle after the apb reset did not wait for the synchronized reset");
    expect_read(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the apb reset");
    expect_read(ADDR_MAP, new_map, 32'hFFFF_FFFF, "MAP after the apb reset and a write");

    // ports disabled from the next boundary; bank 1 again before enabling
    wait_until(frame_out(first + 2) + 10);
    write_control(32'h100);
    wait_until(frame_out(first + 4) + 10);
    write_control(32'h1FF);
    apb_read(slope_address(0, 7, 1));
    if (apb_error || (apb_rdata !== {8'h00, slope_word(0, 7, 1)} && apb_rdata !== {8'h00, ~slope_word(0, 7, 1)}))
      fail($sformatf("slope entry after the abandoned write reads %h (pslverr %b)", apb_rdata, apb_error));
    wait_frames_out();
    check_counters();
    check_frames(cycle);

    // writes set up in the cycle before the synchronized reset asserts, after a pulse within one cycle and after a
    // pulse across three edges
    reset_edge_write(ADDR_MAP, 32'h8128_3260, 0.32, 0.18);
    reset_edge_write(ADDR_CONTROL, 32'h0000_015A, 0.3, 15.2);

    // slope accesses abandoned by pulses within one cycle, across their wait
    abandoned_slope_sweep(1'b0);
    write_control(32'h100);
    abandoned_slope_sweep(1'b1);
  endtask

  // A transfer set up in the first cycle after rst_apb_n falls meets the slave at the edge at which the synchronized
  // reset asserts. The slave must not take it there, because the reset would undo it at the next edge. pready stays
  // low until the release at the fourth edge after the pin rises, and the write is taken at the edge after that.
  localparam int RELEASE_EDGES = 4;

  task automatic reset_edge_write(input logic [11:0] address, input logic [31:0] data, input real fall_ns,
                                  input real width_ns);
    string what;
    longint fall_edge;
    longint rise_edge;
    longint ready_edge;
    bit error;

    what = address == ADDR_MAP ? "MAP" : "CONTROL";
    @(posedge clk_apb);
    #(fall_ns);
    fall_edge = apb_edges;
    ready_edge = -1;
    error = 1'b0;
    fork
      begin
        apb_reset_pulse(width_ns);
        rise_edge = apb_edges;
      end
      begin
        while (apb_edges < fall_edge + 1)
          @(negedge clk_apb);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = address;
        apb_pwdata = data;
        apb_pstrb = 4'hF;
        apb_pprot = 3'b000;
        @(negedge clk_apb);
        apb_penable = 1'b1;
        while (apb_pready !== 1'b1 && apb_edges - fall_edge < APB_TIMEOUT)
          @(negedge clk_apb);
        if (apb_pready === 1'b1) begin
          ready_edge = apb_edges;
          error = apb_pslverr;
        end
        @(negedge clk_apb);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
      end
    join

    if (ready_edge < 0) begin
      fail($sformatf("%s write set up in the first cycle after rst_apb_n falls got no pready in %0d cycles", what,
                     APB_TIMEOUT));
      return;
    end
    if (ready_edge != rise_edge + RELEASE_EDGES + 1)
      fail($sformatf("%s write set up in cycle 1 after rst_apb_n falls: pready rose in cycle %0d, expected low to the release at edge %0d and high in cycle %0d",
                     what, ready_edge - fall_edge, rise_edge + RELEASE_EDGES - fall_edge,
                     rise_edge + RELEASE_EDGES + 1 - fall_edge));
    if (error !== 1'b0)
      fail($sformatf("%s write set up in cycle 1 after rst_apb_n falls ended with pslverr", what));
    if (address == ADDR_MAP)
      map_shadow = data;
    else
      control_shadow = data & 32'h3FF;
    record_config(cycle);
    expect_read(address, address == ADDR_MAP ? map_shadow : control_shadow, 32'hFFFF_FFFF,
                $sformatf("%s written in cycle 1 after rst_apb_n falls", what));
  endtask

  // A pulse on rst_apb_n within one clk_apb period, in cycle k of a SLOPE access's wait, abandons the access. The
  // master, reset by the pin, drops psel at the fall and sets up a MAP or CONTROL transfer in the first cycle after the
  // rise. The same access without a reset waits W cycles, so the core's answer reaches the slave at the edge after
  // cycle W. The synchronized reset asserts at the edge after cycle k + 1, which is that edge for k = W - 1, and the
  // slave must not answer the new transfer there. For k = W the answer shows one edge before the reset acts, which
  // places the answer's edge at the pins in every pass of the sweep.
  localparam real EARLY_FALL_NS = 0.82;
  localparam real EARLY_WIDTH_NS = 0.76;

  // after the falling clk_apb edge, at which the master drives the bus
  localparam real LATE_FALL_NS = 3.1;
  localparam real LATE_WIDTH_NS = 1.2;

  task automatic abandoned_slope_step(input bit write, input logic [11:0] target, input logic [31:0] value,
                                      input int offset, input real fall_ns, input real width_ns,
                                      input logic [11:0] address, input bit second_write, input logic [31:0] data,
                                      output bit answered);
    string what;
    string register_name;
    string slope_kind;
    string second_kind;
    longint setup_edge;
    longint fall_edge;
    longint rise_edge;
    longint early_edge;
    longint data_edge;
    longint ready_edge;
    logic [31:0] answer_data;
    logic [31:0] read_data;
    bit answer_error;
    bit error;
    bit dropped;

    register_name = address == ADDR_MAP ? "MAP" : "CONTROL";
    slope_kind = write ? "write" : "read";
    second_kind = second_write ? "write" : "read";
    what = $sformatf("%s %s set up in cycle 1 after a pulse in cycle %0d of a slope %s's wait", register_name,
                     second_kind, offset, slope_kind);
    @(negedge clk_apb);
    setup_edge = apb_edges;
    fall_edge = setup_edge + offset;
    dropped = 1'b0;
    early_edge = -1;
    data_edge = -1;
    ready_edge = -1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = target;
    apb_pwdata = write ? value : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;
    apb_pprot = 3'b000;
    fork
      begin
        repeat (offset) @(posedge clk_apb);
        #(fall_ns);
        dropped = 1'b1;
        read_dropped = !write;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_reset_pulse(width_ns);
        rise_edge = apb_edges;
      end
      begin
        @(negedge clk_apb);
        if (!dropped)
          apb_penable = 1'b1;
        while (apb_edges <= fall_edge) begin
          if (apb_pready !== 1'b0 && early_edge < 0)
            early_edge = apb_edges;
          @(negedge clk_apb);
        end

        // the reset acts from the next edge, so the answer may still show in this cycle
        answered = apb_pready === 1'b1;
        answer_data = apb_prdata;
        answer_error = apb_pslverr;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = second_write;
        apb_paddr = address;
        apb_pwdata = second_write ? data : 32'h0;
        apb_pstrb = second_write ? 4'hF : 4'h0;
        @(negedge clk_apb);
        read_dropped = 1'b0;
        apb_penable = 1'b1;
        while (apb_pready !== 1'b1 && apb_edges - fall_edge < APB_TIMEOUT) begin
          if (apb_prdata !== 32'h0 && data_edge < 0)
            data_edge = apb_edges;
          @(negedge clk_apb);
        end
        if (apb_pready === 1'b1) begin
          ready_edge = apb_edges;
          read_data = apb_prdata;
          error = apb_pslverr;
        end
        @(negedge clk_apb);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
      end
    join

    if (early_edge >= 0)
      fail($sformatf("%s: the slope access was answered in cycle %0d of its wait, before the pulse", what,
                     early_edge - setup_edge));
    if (answered && (answer_error !== 1'b0 || (!write && answer_data !== value)))
      fail($sformatf("%s: the answer one edge after the fall carried %h (pslverr %b), expected the slope access's own",
                     what, answer_data, answer_error));
    if (ready_edge < 0) begin
      fail($sformatf("%s got no pready in %0d cycles", what, APB_TIMEOUT));
      return;
    end
    if (ready_edge != rise_edge + RELEASE_EDGES + 1)
      fail($sformatf("%s: pready rose in cycle %0d, expected low to the release at edge %0d and high in cycle %0d",
                     what, ready_edge - fall_edge, rise_edge + RELEASE_EDGES - fall_edge,
                     rise_edge + RELEASE_EDGES + 1 - fall_edge));
    else if (data_edge >= 0)
      fail($sformatf("%s: prdata not 0 in cycle %0d without pready", what, data_edge - fall_edge));
    if (error !== 1'b0)
      fail($sformatf("%s ended with pslverr", what));
    if (!second_write) begin
      if (read_data !== 32'h0)
        fail($sformatf("%s: read of 0x%03h gave %h, expected the default 00000000", what, address, read_data));
      return;
    end
    if (address == ADDR_MAP)
      map_shadow = data;
    else
      control_shadow = data & 32'h3FF;
    record_config(cycle);
    expect_read(address, address == ADDR_MAP ? map_shadow : control_shadow, 32'hFFFF_FFFF, what);
  endtask

  // The reads go to bank 1, which holds the case's entries. The writes go to bank 0, which is neither committed nor
  // requested while CONTROL requests bank 1 with the carrier idle, so each step of the writes leaves bank 1 requested.
  task automatic abandoned_slope_sweep(input bit write);
    string kind;
    logic [11:0] target;
    logic [31:0] value;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] status_mask;
    int lane;
    int waits;
    int shown;
    int steps;
    int failed;
    bit second_write;
    bit answered;

    kind = write ? "write" : "read";
    lane = 8 % lanes;
    address = write ? ADDR_CONTROL : ADDR_MAP;
    status = write ? 32'h1 : 32'h0;
    status_mask = write ? 32'h0F : 32'h0C;
    target = slope_address(write ? 0 : 1, 2, lane);
    value = {8'h00, slope_word(write ? 0 : 1, 2, lane)};

    // the wait of the same access without a reset, from a fresh snapshot as in every step
    poll(ADDR_STATUS, status, status_mask, 40, $sformatf("fresh snapshot before the abandoned slope %ss", kind));
    if (write)
      expect_write(target, value, 1'b0, "slope write before the abandoned ones");
    else
      expect_read(target, value, 32'hFFFF_FFFF, "slope read before the abandoned ones");
    waits = apb_waits;
    if (waits < 2) begin
      fail($sformatf("a slope %s waits %0d cycles, too few for a pulse ahead of the answer's edge", kind, waits));
      return;
    end
    if (write)
      value = ~value & 32'h00FF_FFFF;

    shown = 0;
    steps = 0;
    for (int offset = 1; offset <= waits; offset++)
      for (int phase = 0; phase < 2; phase++)
        for (int second = 0; second < 2; second++) begin
          second_write = second == 0;
          if (write)
            data = 32'h140 + 32'(16 * phase + offset);
          else
            data = spread_map(offset + phase, 3);
          poll(ADDR_STATUS, status, status_mask, 40,
               $sformatf("fresh snapshot before a slope %s with a pulse in cycle %0d of its wait", kind, offset));
          failed = errors;
          abandoned_slope_step(write, target, value, offset, phase == 0 ? EARLY_FALL_NS : LATE_FALL_NS,
                               phase == 0 ? EARLY_WIDTH_NS : LATE_WIDTH_NS, address, second_write, data, answered);
          steps++;
          if (answered && offset == waits)
            shown++;
          else if (answered)
            fail($sformatf("slope %s with a pulse in cycle %0d of its wait was answered one edge after the fall, but it waits %0d cycles without a reset",
                           kind, offset, waits));
          else if (offset == waits)
            fail($sformatf("slope %s with a pulse in cycle %0d of its wait, the last, was not answered one edge after the fall, so the pulses in cycle %0d need not have met the answer's edge",
                           kind, offset, offset - 1));
          if (write && (!second_write || errors > failed))
            write_control(32'h100);
        end
    $display("%0d slope %ss abandoned by a pulse in each cycle of a wait of %0d: answered one edge after the fall in %0d of %0d steps with the pulse in cycle %0d%s",
             steps, kind, waits, shown, steps / waits, waits,
             shown == steps / waits ? $sformatf(", so the synchronized reset met the answer's edge with the pulse in cycle %0d",
                                                waits - 1) : "");

    if (write) begin
      apb_read(target);
      if (apb_error || (apb_rdata !== value && apb_rdata !== (~value & 32'h00FF_FFFF)))
        fail($sformatf("slope entry after the abandoned writes reads %h (pslverr %b)", apb_rdata, apb_error));
    end
  endtask

  // While frames flow, the slope table's group read takes one core cycle in every 16 and can hold a SLOPE access back
  // by a cycle. The sweep cuts a read and a write at each of the 16 offsets to the carrier's 16-cycle grid by an APB
  // reset in their setup cycle. Such a request rises at the second rising clk_apb edge after the setup edge and falls
  // one clk_apb period later, so it is placed where that edge comes early in a core period. The core then sees the
  // request for at most six of its edges at any period from 0.8 ns, and a reply held back by a cycle comes after the
  // fall.
  localparam int GROUP_CYCLES = 16;
  localparam real CUT_PHASE_LOW = 0.05;
  localparam real CUT_PHASE_HIGH = 0.55;
  localparam int CUT_SEARCH_PERIODS = 2000;

  // returns at a falling clk_core edge ahead of the setup edge of an access that meets the above at an offset still
  // missing, and restarts the carrier when its frames run out
  task automatic cut_start(input logic [GROUP_CYCLES-1:0] missing, output int offset);
    realtime request_rise;
    real elapsed;
    real edges;
    real phase;
    longint rise_cycle;

    for (int searched = 0; searched < CUT_SEARCH_PERIODS; searched++) begin
      @(posedge clk_apb);
      request_rise = $realtime + 2 * APB_PERIOD_NS;
      @(negedge clk_core);
      elapsed = request_rise - core_rise_time;
      edges = $floor(elapsed / core_period_time);
      phase = (elapsed - edges * core_period_time) / core_period_time;
      rise_cycle = cycle + longint'(edges);
      if (rise_cycle > strobe_cycle[frame_count - 1] + MIN_LATENCY) begin
        start_carrier();
        continue;
      end
      if (rise_cycle < strobe_cycle[1] + MAX_LATENCY || phase < CUT_PHASE_LOW || phase > CUT_PHASE_HIGH)
        continue;
      offset = int'((rise_cycle - carrier_start) % GROUP_CYCLES);
      if (missing[offset])
        return;
    end
    fail($sformatf("no clk_apb edge in %0d periods places a cut access at a missing offset (%b)", CUT_SEARCH_PERIODS,
                   missing));
    offset = -1;
  endtask

  task automatic cut_access(input bit write, input int group, input int lane, input logic [23:0] data);
    string kind;

    kind = write ? "write" : "read";
    fork
      apb_access(write, slope_address(1, group, lane), {8'h00, data}, 4'hF, 3'b000);
      begin
        wait (apb_psel);
        #1.1;
        apb_reset_pulse(23.3);
      end
    join
    if (!apb_abandoned)
      fail($sformatf("the slope %s of group %0d lane %0d was not outstanding when the apb reset came", kind, group,
                     lane));
  endtask

  // Bank 1 is neither committed nor requested here. Group g holds the cut write at lane g and the cut read at lane
  // g + 1, both modulo LANES and loaded beforehand. A cut write may or may not have been applied, and the write
  // after it must hold.
  task automatic cut_sweep();
    logic [GROUP_CYCLES-1:0] reads_missing;
    logic [GROUP_CYCLES-1:0] writes_missing;
    int offset;
    int write_lane;
    int read_lane;
    int landed;
    int stop;
    logic [23:0] value;

    start_carrier();
    for (int group = 0; group < GROUP_CYCLES; group++) begin
      write_lane = group % lanes;
      read_lane = (group + 1) % lanes;
      slope_write(1, group, write_lane, slope_word(1, group, write_lane), 1'b0, "slope load before the cut accesses");
      slope_write(1, group, read_lane, slope_word(1, group, read_lane), 1'b0, "slope load before the cut accesses");
    end

    reads_missing = '1;
    writes_missing = '1;
    landed = 0;
    while ((reads_missing | writes_missing) != '0) begin
      cut_start(reads_missing | writes_missing, offset);
      if (offset < 0)
        return;
      write_lane = offset % lanes;
      read_lane = (offset + 1) % lanes;
      value = slope_word(1, offset, write_lane);
      if (reads_missing[offset]) begin
        reads_missing[offset] = 1'b0;
        cut_access(1'b0, offset, read_lane, 24'h0);
        slope_check(1, offset, write_lane, value, $sformatf("slope read after a read cut at offset %0d", offset));
      end else begin
        writes_missing[offset] = 1'b0;
        cut_access(1'b1, offset, write_lane, ~value);
        apb_read(slope_address(1, offset, write_lane));
        if (apb_error || (apb_rdata !== {8'h00, value} && apb_rdata !== {8'h00, ~value}))
          fail($sformatf("slope entry after a write cut at offset %0d reads %h (pslverr %b)", offset, apb_rdata,
                         apb_error));
        else if (apb_rdata === {8'h00, ~value})
          landed++;
        slope_write(1, offset, write_lane, value, 1'b0, $sformatf("slope write after a write cut at offset %0d",
                                                                  offset));
        slope_check(1, offset, write_lane, value, $sformatf("slope write after a write cut at offset %0d", offset));
      end
    end

    for (int group = 0; group < GROUP_CYCLES; group++) begin
      slope_check(1, group, group % lanes, slope_word(1, group, group % lanes), "slope table after the cut accesses");
      slope_check(1, group, (group + 1) % lanes, slope_word(1, group, (group + 1) % lanes),
                  "slope table after the cut accesses");
    end
    $display("slope accesses cut at all %0d offsets to the group grid while frames flow, %0d of %0d cut writes applied",
             GROUP_CYCLES, landed, GROUP_CYCLES);

    // carrier stopped ahead of its next strobe, core idle once the last frame has left
    stop = 0;
    while (stop < frame_count && strobe_cycle[stop] <= cycle)
      stop++;
    if (stop < frame_count) begin
      carrier_end = int'(meta[16 + stop][30:0]);
      wait_until(strobe_cycle[stop] + MAX_LATENCY + POINTS);
    end else begin
      wait_until(carrier_start + carrier_cycles + MAX_LATENCY + POINTS);
    end
  endtask

  task automatic run_slope_abort();
    logic [23:0] first_value;
    logic [23:0] second_value;
    logic [23:0] third_value;
    logic [23:0] fourth_value;
    logic [11:0] address;

    start_resets();
    read_identity();
    address = slope_address(1, 3, 2);
    first_value = slope_word(1, 3, 2);
    second_value = ~first_value;
    third_value = slope_word(1, 4, 3);
    void'(open_window(QUIET, 0, 1_000_000_000));

    slope_write(1, 3, 2, first_value, 1'b0, "slope write before the pulse");
    slope_check(1, 3, 2, first_value, "slope write before the pulse");

    // a core reset while the write is outstanding
    fork
      expect_write(address, {8'h00, second_value}, 1'b1, "slope write cut by a core reset");
      begin
        wait (apb_in_access);
        @(posedge clk_apb);
        #1.3;
        core_reset_pulse(RESET_PULSE_CYCLES * period_ns);
      end
    join
    poll(ADDR_STATUS, 32'h00, 32'h04, 20, "core out of reset after the pulse");
    apb_read(address);
    if (apb_error || (apb_rdata !== {8'h00, first_value} && apb_rdata !== {8'h00, second_value}))
      fail($sformatf("slope entry after the cut write reads %h (pslverr %b)", apb_rdata, apb_error));
    slope_write(1, 3, 2, third_value, 1'b0, "slope write after the cut write");
    slope_check(1, 3, 2, third_value, "slope write after the cut write");

    // A local register in the first cycle after a core reset answers at once. The in-reset flag rises within three
    // core periods of the fall and crosses at the second rising clk_apb edge after that, so STATUS bit 2 reads 1 in
    // that cycle only after a pulse longer than three core periods and one clk_apb period.
    fork
      core_reset_pulse(RESET_PULSE_CYCLES * period_ns + APB_PERIOD_NS);
    join
    @(posedge clk_apb);
    apb_read(ADDR_STATUS);
    if (apb_error || apb_waits != 0 || apb_rdata[2] !== 1'b1)
      fail($sformatf("STATUS read after the core reset: pslverr %b, %0d wait cycles, value %h (core in reset expected)",
                     apb_error, apb_waits, apb_rdata));
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the core reset");
    poll(ADDR_STATUS, 32'h10, 32'h14, 20, "core reset seen after the pulses");
    slope_check(1, 3, 2, third_value, "slope entry after the second pulse");
    cut_sweep();

    // an apb reset that falls in the setup cycle of a slope read leaves its request high for one clk_apb
    // cycle, so the request falls while the core still works on it. The reads after it must get their own
    // answers.
    fourth_value = slope_word(1, 6, 4);
    if (fourth_value === third_value)
      fail("case slopes (1, 6, 4) and (1, 4, 3) must differ for the abandoned read");
    slope_write(1, 6, 4, fourth_value, 1'b0, "slope write before the apb reset");
    fork
      apb_read(slope_address(1, 6, 4));
      begin
        wait (apb_psel);
        #1.1;
        apb_reset_pulse(23.3);
      end
    join
    if (!apb_abandoned)
      fail("the slope read was not outstanding when the apb reset came");
    slope_check(1, 3, 2, third_value, "first slope read after the abandoned one");
    slope_check(1, 6, 4, fourth_value, "second slope read after the abandoned one");
    short_reset_sweep(third_value, fourth_value);
  endtask

  // An apb reset pulse shorter than a clk_apb period gives two cycles of synchronized reset. When it drops the request
  // of a slope read whose acknowledge is already on its way back, that acknowledge is still high as the APB side leaves
  // reset, and the read of another entry taken in the first cycle after the release must still get its own answer. The
  // pulse moves one clk_apb period a step across the end of the first read and touches no falling edge, so the master
  // holds that read until the synchronized reset acts.
  localparam real SHORT_APB_RESET_NS = 1.5;

  task automatic short_reset_sweep(input logic [23:0] first_value, input logic [23:0] second_value);
    int steps;
    int abandoned;
    int completed;

    slope_check(1, 3, 2, first_value, "slope read before the short apb resets");
    steps = apb_waits + 3;
    abandoned = 0;
    completed = 0;
    for (int step = 1; step <= steps; step++) begin
      fork
        apb_read(slope_address(1, 3, 2));
        begin
          wait (apb_in_access);
          repeat (step) @(posedge clk_apb);
          #0.5;
          apb_reset_pulse(SHORT_APB_RESET_NS);
        end
      join
      if (apb_abandoned) begin
        abandoned++;
      end else begin
        completed++;
        if (apb_error || apb_rdata !== {8'h00, first_value})
          fail($sformatf("short apb reset %0d cycles into a slope read: the read ended with %h (pslverr %b)", step,
                         apb_rdata, apb_error));
      end
      while (apb_edges < apb_reset_edge)
        @(negedge clk_apb);
      slope_check(1, 6, 4, second_value, $sformatf("slope read after a short apb reset %0d cycles into a slope read",
                                                   step));
    end
    $display("short apb resets 1 to %0d cycles into a slope read: %0d reads abandoned, %0d completed", steps, abandoned,
             completed);
    if (abandoned == 0 || completed == 0)
      fail("the short apb resets never fall on both sides of the end of a slope read");
  endtask

  // an apb reset that spans a core reset sends no snapshot, so the first frame boundary after the core
  // reset must pass with every port disabled. Here that boundary comes about 670 core cycles after the apb reset
  // falls, so the apb reset is held for a count of core periods.
  localparam real OVERLAP_CYCLES = 900.3;

  task automatic run_resets();
    int first;

    start_resets();
    read_identity();
    bring_up(8'hFF, spread_map(lanes - 1, -1));
    start_carrier();
    wait_latency();
    first = next_frame(300);
    if (first + 12 >= frame_count) begin
      fail($sformatf("case %s is too short for the overlapping resets", case_name));
      finish_run();
    end

    // the core reset cuts this frame short
    wait_until(frame_out(first) + 100);
    void'(open_window(EXCUSED, frame_out(first), frame_out(first)));
    fork
      apb_reset_pulse(OVERLAP_CYCLES * period_ns);
      begin
        #20.7;
        @(negedge clk_core);
        core_reset_pulse(6 * period_ns);
      end
    join

    // defaults, then bank 1 before the ports are enabled
    expect_read(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the overlapping resets");
    expect_read(ADDR_MAP, 32'h0, 32'hFFFF_FFFF, "MAP after the overlapping resets");
    poll(ADDR_STATUS, 32'h0, 32'h0C, 40, "core out of reset with a fresh snapshot");
    write_map(spread_map(1, 3));
    write_control(32'h100);
    wait_until(frame_out(first + 7) + 10);
    write_control(32'h1FF);
    slope_check(1, 0, 0, slope_word(1, 0, 0), "slope entry after the overlapping resets");

    wait_frames_out();
    if (frame_seen[0][first + 6] || !frame_seen[0][frame_count - 1])
      fail($sformatf("port 0 shows frame %0d (%b) or misses frame %0d (%b)", first + 6, frame_seen[0][first + 6],
                     frame_count - 1, frame_seen[0][frame_count - 1]));
    check_frames(cycle);

    // bank 0 of lane 0 gets the complement of the model's entries, so a frame steered from it matches neither bank
    for (int group = 0; group < 16; group++)
      slope_write(0, group, 0, ~slope_word(0, group, 0), 1'b0, "bank 0 spoiled for lane 0");
    snapshot_sweep();
    short_core_resets();
  endtask

  // Core resets shorter than a clk_core period restart the status handshake a few core cycles after the release,
  // while the APB side may still see the request from before the reset. The interval between two pulses grows by a
  // step that is not a whole core period, so the pulses move across a status round of 7 clk_apb periods, and each
  // falls at its own phase of the core period. The carrier runs so that the counters are not zero at a pulse, with
  // the ports disabled.
  localparam int SHORT_CORE_STEPS = 56;
  localparam real SHORT_CORE_STEP_NS = 0.7;
  localparam real SHORT_CORE_INTERVAL_NS = 900.0;
  localparam real SHORT_CORE_WIDTH = 0.4;
  localparam int SHORT_CORE_READ_PERIODS = 40;

  // A read returns the core's status of at most 10 clk_apb periods before its edge, one more for a late synchronizer
  // flop, so a read taken that long after the reset acted shows the counts since the reset. A frame counts as started
  // 7 cycles after its strobe, a strobe counts from the fifth rising edge after the pin rises, and STATUS bit 2 reads
  // 0 from the eighth.
  localparam int COPY_AGE_PERIODS = 11;
  localparam int STARTED_CYCLES = 7;
  localparam int FIRST_TAKEN_CYCLES = 4;
  localparam int STROBE_SLACK = 3;
  localparam int IN_RESET_PERIODS = 8;

  // frames started since the reset that rose in cycle rise, the most and the fewest that a copy of cycle at counts
  function automatic int started_most(input longint rise, input longint at);
    return loop_strobes(rise + FIRST_TAKEN_CYCLES - STROBE_SLACK, at - STARTED_CYCLES + STROBE_SLACK);
  endfunction

  function automatic int started_least(input longint rise, input longint at);
    return loop_strobes(rise + FIRST_TAKEN_CYCLES + STROBE_SLACK, at - STARTED_CYCLES - STROBE_SLACK);
  endfunction

  task automatic short_core_resets();
    logic [11:0] address;
    longint last_rise;
    longint rise;
    longint take;
    realtime due;
    realtime rise_time;
    realtime take_time;
    realtime fresh_time;
    real after;
    int held;
    int least;
    int most;
    int age_cycles;
    int reads;

    write_control(32'h100);
    expect_read(ADDR_ERRORS, 32'h0, 32'hFFFF_FFFF, "ERRORS before the short core resets");
    loop_carrier(frame_count, 0);
    last_rise = -1;
    age_cycles = int'($ceil(COPY_AGE_PERIODS * APB_PERIOD_NS / period_ns));
    due = $realtime;
    for (int step = 0; step < SHORT_CORE_STEPS; step++) begin
      expect_write(ADDR_STATUS, 32'h10, 1'b0, "STATUS clear before a short core reset");
      due += SHORT_CORE_INTERVAL_NS + step * SHORT_CORE_STEP_NS;
      #(due - $realtime);
      @(posedge clk_core);
      #((0.05 + 0.05 * ((step * 3) % 11)) * period_ns);
      held = last_rise < 0 ? 1 << 16 : started_most(last_rise, cycle);
      fresh_time = $realtime + CLOSE_EDGES * period_ns + COPY_AGE_PERIODS * APB_PERIOD_NS;
      core_reset_pulse(SHORT_CORE_WIDTH * period_ns);
      rise = cycle;
      rise_time = $realtime;

      // every read is a copy that the core held, and the cleared counts arrive within the copy's age
      reads = 0;
      while ($realtime < rise_time + SHORT_CORE_READ_PERIODS * APB_PERIOD_NS) begin
        case (reads % 3)
          0: address = ADDR_FRAMES;
          1: address = ADDR_ERRORS;
          default: address = ADDR_STATUS;
        endcase
        reads++;
        apb_read(address);
        take_time = $realtime - 1.5 * APB_PERIOD_NS;
        take = cycle - longint'($ceil(1.5 * APB_PERIOD_NS / period_ns));
        after = (take_time - rise_time) / APB_PERIOD_NS;
        if (apb_error || apb_waits != 0) begin
          fail($sformatf("short core reset %0d: read of 0x%03h ended with pslverr %b after %0d wait cycles", step,
                         address, apb_error, apb_waits));
        end else if (address == ADDR_ERRORS) begin
          if (apb_rdata !== 32'h0)
            fail($sformatf("short core reset %0d: ERRORS reads %h, which the core never held", step, apb_rdata));
        end else if (address == ADDR_STATUS) begin
          if (apb_rdata[1:0] === 2'b11)
            fail($sformatf("short core reset %0d: STATUS reads %h, bank 1 active with a swap pending", step,
                           apb_rdata));
          if (after > IN_RESET_PERIODS && (apb_rdata[4] !== 1'b1 || apb_rdata[2] !== 1'b0))
            fail($sformatf("short core reset %0d: STATUS reads %h %0.1f clk_apb periods after the pin rose", step,
                           apb_rdata, after));
        end else begin
          most = started_most(rise, take);
          least = take_time >= fresh_time ? started_least(rise, take - age_cycles) : 0;
          if (apb_rdata[31:16] !== 16'h0
              || !(apb_rdata[15:0] >= least && apb_rdata[15:0] <= most
                   || take_time < fresh_time && apb_rdata[15:0] <= held))
            fail($sformatf("short core reset %0d: FRAMES reads %h %0.1f clk_apb periods after the pin rose, with %0d to %0d frames started since the reset%s",
                           step, apb_rdata, after, least, most,
                           take_time < fresh_time && last_rise >= 0 ? $sformatf(" or up to %0d before it", held) : ""));
        end
      end
      last_rise = rise;
    end
    stop_carrier();
    $display("%0d core resets of %0.1f core periods, %0.0f ns apart and %0.1f ns more at each step", SHORT_CORE_STEPS,
             SHORT_CORE_WIDTH, SHORT_CORE_INTERVAL_NS, SHORT_CORE_STEP_NS);
  endtask

  // replays the first frames of the case, since frame 0 starts from a zero old half like the first frame after any
  // core reset
  task automatic restart_carrier(input int frames);
    for (int p = 0; p < PORTS; p++) begin
      in_frame[p] = 1'b0;
      for (int f = 0; f < MAX_FRAMES; f++)
        frame_seen[p][f] = 1'b0;
    end
    carrier_end = int'(meta[16 + frames][30:0]);
    start_carrier();
  endtask

  // An APB reset spans a core reset, so the core gets no snapshot until the APB reset ends, and the CONTROL write
  // in the first cycle after it is in the first snapshot. The write can only move in whole clk_apb periods, so the
  // carrier restarts one cycle later at each step instead, and the write walks back across frame 0's boundary.
  localparam real SWEEP_HOLD_NS = 570.0;
  localparam int SWEEP_RESTART = 30;
  localparam int SWEEP_STEPS = 22;
  localparam int CROSSBAR_CYCLES = 2;

  // The write's snapshot leaves the APB side 5.5 clk_apb periods after rst_apb_n rises (the release at the fourth
  // rising edge, the write in the next cycle, the snapshot at the rising edge after it), SWEEP_LEAD_NS after
  // rst_core_n rises, and frame 0's boundary is counted in core cycles from that rise. The counts above put the
  // snapshot from 4 cycles after to 17 before the boundary at 1 ns. At a shorter period the core reset is delayed
  // so that the lead spans as many core cycles as it does there.
  localparam real SWEEP_LAYOUT_PERIOD_NS = 1.0;
  localparam real SWEEP_LEAD_NS = SWEEP_HOLD_NS + 5.5 * APB_PERIOD_NS - (20.7 + 4.0);

  // Every step starts at a falling clk_apb edge with the same phase against clk_core as the first step, so that
  // the crossings take the same count of core cycles in every step and only the carrier restart moves. Both
  // periods are whole picoseconds, so the phase recurs within 500 clk_apb periods.
  localparam int PHASE_SEARCH_CYCLES = 1000;
  localparam real PHASE_TOLERANCE_NS = 0.0005;

  // The first snapshot after the apb reset starts at the sixth rising clk_apb edge after rst_apb_n rises, the edge
  // at which the write ends, and the core takes it at a rising edge 2T to 3T later. It is valid two cycles after
  // the take, and the ports open at a boundary 15 cycles or more after that.
  localparam int REQUEST_EDGES = 6;
  localparam int TAKE_FIRST_PERIODS = 2;
  localparam int TAKE_LAST_PERIODS = 3;
  localparam int OPEN_AFTER_TAKE = 2 + 15;

  int sweep_write [SWEEP_STEPS];
  int sweep_opened [SWEEP_STEPS];
  int sweep_take_first [SWEEP_STEPS];
  int sweep_take_last [SWEEP_STEPS];
  real sweep_delay_ns;
  realtime sweep_phase;
  realtime sweep_request_phase;
  realtime clk_apb_edge_time = 0.0;
  longint clk_apb_edges = 0;
  longint clk_apb_edges_at_rise = 0;

  always @(posedge clk_apb) begin
    clk_apb_edge_time = $realtime;
    clk_apb_edges++;
  end

  always @(posedge rst_apb_n)
    clk_apb_edges_at_rise = clk_apb_edges;

  function automatic realtime core_phase();
    realtime phase;

    phase = $realtime - core_rise_time;
    if (phase > core_period_time - PHASE_TOLERANCE_NS)
      phase -= core_period_time;
    return phase;
  endfunction

  task automatic sweep_start(input int step);
    int searched;

    @(negedge clk_apb);
    if (step == 0) begin
      sweep_phase = core_phase();
      return;
    end
    searched = 0;
    while (core_phase() > sweep_phase + PHASE_TOLERANCE_NS || core_phase() < sweep_phase - PHASE_TOLERANCE_NS) begin
      searched++;
      if (searched > PHASE_SEARCH_CYCLES) begin
        fail($sformatf("sweep step %0d: no clk_apb edge in %0d cycles has the phase of the first step", step,
                       PHASE_SEARCH_CYCLES));
        return;
      end
      @(negedge clk_apb);
    end
  endtask

  // cycles that end at the first and last rising clk_core edges from 2T to 3T after the request
  task automatic snapshot_take(input realtime request, output longint first, output longint last);
    realtime edge_time;

    while ($realtime < request + TAKE_LAST_PERIODS * period_ns + 1.0)
      @(negedge clk_core);
    first = -1;
    last = -1;
    for (int back = 0; back < 8; back++) begin
      edge_time = core_rise_time - back * core_period_time;
      if (edge_time <= request + PHASE_TOLERANCE_NS && edge_time > request - core_period_time + PHASE_TOLERANCE_NS)
        sweep_request_phase = request - edge_time;
      if (edge_time - request < TAKE_FIRST_PERIODS * core_period_time - PHASE_TOLERANCE_NS
          || edge_time - request > TAKE_LAST_PERIODS * core_period_time + PHASE_TOLERANCE_NS)
        continue;
      if (last < 0)
        last = cycle - 1 - back;
      first = cycle - 1 - back;
    end
  endtask

  task automatic snapshot_step(input int step);
    logic [3:0] lane;
    int write;
    realtime request;
    longint take_first;
    longint take_last;

    sweep_start(step);
    fork
      apb_reset_pulse(SWEEP_HOLD_NS);
      begin
        #(sweep_delay_ns);
        #20.7;
        core_reset_pulse(4.0);
        wait_core(SWEEP_RESTART + step);
        restart_carrier(2);
      end
    join
    write_control(32'h1FF);
    request = clk_apb_edge_time;
    if (clk_apb_edges - clk_apb_edges_at_rise != REQUEST_EDGES)
      fail($sformatf("sweep step %0d: the write ends at clk_apb edge %0d after rst_apb_n rises, not %0d", step,
                     clk_apb_edges - clk_apb_edges_at_rise, REQUEST_EDGES));
    snapshot_take(request, take_first, take_last);
    wait_until(frame_out(1) + POINTS + 4);

    // every frame shown must be steered from bank 1, and frame 1 comes long after any snapshot
    write = int'(apb_done_cycle - (frame_out(0) - CROSSBAR_CYCLES));
    sweep_write[step] = write;
    sweep_opened[step] = frame_seen[0][0] ? 0 : 1;
    sweep_take_first[step] = int'(take_first - (frame_out(0) - CROSSBAR_CYCLES));
    sweep_take_last[step] = int'(take_last - (frame_out(0) - CROSSBAR_CYCLES));
    for (int f = 0; f < 2; f++)
      for (int p = 0; p < PORTS; p++) begin
        lane = map_shadow[4 * p +: 4];
        if (!frame_seen[p][f]) begin
          if (f == 1 || frame_seen[0][0])
            fail($sformatf("write at %0d: frame %0d missing at port %0d", write, f, p));
        end else if (!frame_match[p][f][MODEL_LANES + int'(lane)]) begin
          fail($sformatf("write at %0d: frame %0d at port %0d is not lane %0d from bank 1 (lane matches %b)", write, f,
                         p, lane, frame_match[p][f]));
        end
      end
  endtask

  // The writes must move one cycle a step, and frame 0 may stop leaving only once. Each step is then held to the
  // take that the crossing allows, which decides frame 0 unless the window holds two edges on either side of the
  // opening rule. The last check places the snapshot by the opening rule alone, from the latest write whose
  // frame 0 still leaves, and needs a clean sweep.
  task automatic snapshot_sweep();
    int errors_before;
    int latest;
    int boundary_write;
    int must_leave;
    int may_leave;
    int shown;
    string take;
    string outcome;

    errors_before = errors;
    sweep_delay_ns = SWEEP_LEAD_NS * (1.0 - period_ns / SWEEP_LAYOUT_PERIOD_NS);
    if (sweep_delay_ns < 0.0) begin
      fail($sformatf("the snapshot sweep needs a core period of at most %0.1f ns", SWEEP_LAYOUT_PERIOD_NS));
      return;
    end
    for (int step = 0; step < SWEEP_STEPS; step++)
      snapshot_step(step);

    latest = -1;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      if (step > 0 && sweep_write[step] != sweep_write[step - 1] - 1)
        fail($sformatf("sweep write at %0d follows %0d", sweep_write[step], sweep_write[step - 1]));
      if (sweep_opened[step] == 0 && latest < 0)
        latest = step;
      if (sweep_opened[step] == 1 && latest >= 0)
        fail($sformatf("frame 0 leaves for the write at %0d but not for the earlier write at %0d",
                       sweep_write[latest], sweep_write[step]));
    end
    if (latest < 0)
      fail("frame 0 leaves for no write of the sweep");

    // frame 0 against the take
    must_leave = 0;
    may_leave = 0;
    shown = 0;
    $display("snapshot request %0d ps after a rising clk_core edge", $rtoi(sweep_request_phase * 1000.0 + 0.5));
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      take = sweep_take_first[step] == sweep_take_last[step] ? $sformatf("%0d", sweep_take_last[step])
                                                              : $sformatf("%0d or %0d", sweep_take_first[step],
                                                                          sweep_take_last[step]);
      if (-sweep_take_last[step] >= OPEN_AFTER_TAKE) begin
        must_leave++;
        outcome = "must leave";
      end else if (-sweep_take_first[step] >= OPEN_AFTER_TAKE) begin
        may_leave++;
        outcome = "may leave";
      end else begin
        outcome = "must not leave";
      end
      if (sweep_opened[step] == 0)
        shown++;
      $display("write at %0d and take at %s cycles from frame 0's boundary, frame 0 %s, ports open at frame %0d",
               sweep_write[step], take, outcome, sweep_opened[step]);
      if (outcome == "must leave" && sweep_opened[step] != 0 || outcome == "must not leave" && sweep_opened[step] == 0)
        fail($sformatf("write at %0d: frame 0 %s with the take at %s cycles from its boundary",
                       sweep_write[step], outcome, take));
    end
    $display("frame 0 leaves in %0d of %0d steps, %0d to %0d by the take", shown, SWEEP_STEPS, must_leave,
             must_leave + may_leave);
    if (shown < must_leave || shown > must_leave + may_leave)
      fail($sformatf("frame 0 leaves in %0d steps, %0d to %0d expected", shown, must_leave, must_leave + may_leave));
    if (must_leave == 0 || must_leave + may_leave == SWEEP_STEPS)
      fail("the take never falls on both sides of the opening rule");

    if (errors != errors_before)
      return;
    boundary_write = sweep_write[latest] + 15;
    if (sweep_write[0] < boundary_write)
      fail($sformatf("the sweep ends with the snapshot %0d cycles before the boundary",
                     boundary_write - sweep_write[0]));
  endtask

  task automatic run_framing();
    start_resets();
    read_identity();
    bring_up(8'hFF, spread_map(lanes - 1, -1));
    start_carrier();
    wait_frames_out();
    check_counters();
    check_frames(cycle);
  endtask

  // Error counts. The program in tests/cases/error_counts/steps.hex is expanded here cycle by cycle, because it
  // runs for about 270,000 cycles. Each line holds a step:
  //   run    [63:60] 0, [59:56] period, [55:32] repeats, [25:0] carrier word in the first cycle of each period
  //   check  [63:60] 1, [56] after a core reset, [55:32] ERRORS and [31:0] FRAMES from the model
  //   reset  [63:60] 2, rst_core_n low for 4 ns from the next carrier cycle
  //   loop   [63:60] 3, [59:56] steps back, [55:32] passes in all
  //   end    [63:60] 4
  localparam int MAX_STEPS = 64;
  localparam int STEP_RUN = 0;
  localparam int STEP_CHECK = 1;
  localparam int STEP_RESET = 2;
  localparam int STEP_LOOP = 3;
  localparam int STEP_END = 4;

  // The counters reach ERRORS through a status copy that is a few clk_apb cycles old, so a check reads them only
  // after the carrier has been idle this long. The model idles the carrier for CHECK_IDLE cycles at a check.
  localparam int SETTLE_APB_CYCLES = 20;
  localparam int CHECK_IDLE = 300;

  logic [63:0] step_mem [0:MAX_STEPS-1];
  bit core_reset_due = 1'b0;
  int resets_issued = 0;
  logic [31:0] held_errors;

  task automatic load_steps(input string name);
    string path;
    bit ended;

    for (int i = 0; i < MAX_STEPS; i++)
      step_mem[i] = '1;
    path = $sformatf("%s/%s/steps.hex", vector_dir, name);
    $readmemh(path, step_mem);
    ended = 1'b0;
    for (int i = 0; i < MAX_STEPS; i++)
      if (step_mem[i][63:60] == 4'(STEP_END))
        ended = 1'b1;
    if (!ended) begin
      fail($sformatf("%s holds no end step", path));
      finish_run();
    end
  endtask

  task automatic drive_carrier(input logic [25:0] word);
    @(negedge clk_core);
    if (core_reset_due) begin
      core_reset_due = 1'b0;
      fork
        core_reset_pulse(4.0);
      join_none
    end
    {carrier_valid, carrier_frame, carrier_i, carrier_q} = word;
  endtask

  task automatic counts_check(input int number, input logic [63:0] step);
    logic [31:0] frames_word;
    logic [31:0] errors_word;
    longint idle_from;

    frames_word = step[31:0];
    errors_word = {8'h00, step[55:32]};
    drive_carrier('0);
    idle_from = cycle;

    // read in the first clk_apb cycle after rst_core_n rises: no wait state, and the copy from before the reset
    // or the cleared one
    if (step[56]) begin
      wait (core_resets >= resets_issued);
      apb_read(ADDR_ERRORS);
      if (apb_error || apb_waits != 0 || (apb_rdata !== held_errors && apb_rdata !== errors_word))
        fail($sformatf("check %0d: ERRORS read after the core reset gave %h (pslverr %b, %0d wait cycles), expected %h or %h",
                       number, apb_rdata, apb_error, apb_waits, held_errors, errors_word));
      else if (apb_rdata === errors_word)
        $display("check %0d: ERRORS reads %h, the cleared copy, in the first clk_apb cycle after the core reset", number,
                 apb_rdata);
      else
        $display("check %0d: ERRORS reads %h, the older copy, in the first clk_apb cycle after the core reset", number,
                 apb_rdata);
      poll(ADDR_STATUS, 32'h0, 32'h04, 40, "core out of reset before the counts are read");
    end

    wait_apb(SETTLE_APB_CYCLES);
    expect_read(ADDR_FRAMES, frames_word, 32'hFFFF_FFFF, $sformatf("FRAMES at check %0d", number));
    expect_read(ADDR_ERRORS, errors_word, 32'hFFFF_FFFF, $sformatf("ERRORS at check %0d", number));
    $display("check %0d at cycle %0d: FRAMES %h ERRORS %h", number, idle_from, frames_word, errors_word);
    held_errors = errors_word;
    wait_until(idle_from + CHECK_IDLE);
  endtask

  task automatic run_program();
    logic [63:0] step;
    int index;
    int loop_left;
    int checks;
    int period;
    longint start;

    index = 0;
    loop_left = -1;
    checks = 0;
    start = cycle;
    while (index < MAX_STEPS) begin
      step = step_mem[index];
      period = int'(step[59:56]);
      case (int'(step[63:60]))
        STEP_RUN:
          repeat (int'(step[55:32])) begin
            drive_carrier(step[25:0]);
            repeat (period - 1)
              drive_carrier('0);
          end
        STEP_CHECK: begin
          counts_check(checks, step);
          checks++;
        end
        STEP_RESET: begin
          core_reset_due = 1'b1;
          resets_issued++;
        end
        STEP_LOOP: begin
          loop_left = loop_left < 0 ? int'(step[55:32]) - 1 : loop_left - 1;
          if (loop_left > 0) begin
            index -= period;
            continue;
          end
          loop_left = -1;
        end
        STEP_END: break;
        default: begin
          fail($sformatf("step %0d is %h", index, step));
          break;
        end
      endcase
      index++;
    end
    $display("error counts: %0d checks over %0d cycles", checks, cycle - start);
  endtask

  // The framing case runs first, as in the framing run. A core reset then clears its counts, and the program takes
  // every counter past 255.
  task automatic run_error_counts();
    run_framing();
    held_errors = {8'h00, meta[4][7:0], meta[3][7:0], meta[2][7:0]};

    // the ports stay disabled, so the program's frames never leave
    write_control(32'h100);
    carrier_on = 1'b0;
    core_reset_due = 1'b1;
    resets_issued = core_resets + 1;
    run_program();
  endtask

  task automatic run_remap();
    int first;
    logic [31:0] map_value;

    start_resets();
    read_identity();
    bring_up(8'hFF, spread_map(lanes - 1, -1));
    start_carrier();
    wait_latency();
    first = next_frame(300);
    if (first + 8 + lanes >= frame_count) begin
      fail($sformatf("case %s is too short for the remap steps", case_name));
      finish_run();
    end

    // port 3 disabled in mid-frame
    wait_until(frame_out(first) - 128);
    write_control(32'h1F7);

    // one lane on several ports, written just before a boundary
    map_value = map_shadow;
    map_value[3:0] = 4'd2;
    map_value[7:4] = 4'd2;
    map_value[11:8] = 4'd2;
    map_value[27:24] = 4'd2;
    wait_until(frame_out(first + 2) - 16);
    write_map(map_value);

    // port 3 back and a new map, written across a boundary
    wait_until(frame_out(first + 4) - 8);
    write_control(32'h1FF);
    write_map(spread_map(2, 3));

    // a field beyond the lanes is refused
    map_value = map_shadow;
    map_value[23:20] = 4'(lanes);
    expect_write(ADDR_MAP, map_value, 1'b1, "MAP with a lane beyond LANES");
    map_value[23:20] = 4'hF;
    expect_write(ADDR_MAP, map_value, 1'b1, "MAP with lane 15");
    expect_read(ADDR_MAP, map_shadow, 32'hFFFF_FFFF, "MAP after refused writes");

    // one rotation a frame, so every lane reaches every port
    for (int step = 0; step < lanes; step++) begin
      wait_until(frame_out(first + 6 + step) - 100);
      write_map(spread_map(step, 1));
    end

    wait_frames_out();
    check_frames(cycle);
  endtask

  task automatic run_apb_errors();
    logic [23:0] value;
    logic [31:0] map_value;
    int beyond_lanes [2];

    start_resets();
    read_identity();
    bring_up(8'hFF, spread_map(lanes - 1, -1));
    beyond_lanes = '{lanes, 15};
    start_carrier();
    poll(ADDR_STATUS, 32'h1, 32'h03, 400, "bank 1 active after the first frame");

    // unmapped offsets
    foreach (unmapped_offsets[i]) begin
      apb_read(unmapped_offsets[i]);
      if (apb_error !== 1'b1 || apb_rdata !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h: pslverr %b, data %h", unmapped_offsets[i], apb_error, apb_rdata));
      expect_write(unmapped_offsets[i], 32'hFFFF_FFFF, 1'b1, "write to an unmapped offset");
    end

    // read-only registers
    expect_write(ADDR_ID, 32'h0, 1'b1, "write to ID");
    expect_write(ADDR_CONFIG, 32'h0, 1'b1, "write to CONFIG");
    expect_write(ADDR_FRAMES, 32'h0, 1'b1, "write to FRAMES");
    expect_write(ADDR_ERRORS, 32'hFFFF_FFFF, 1'b1, "write to ERRORS");
    expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_read(ADDR_CONFIG, {24'h0, 4'd8, 4'(lanes)}, 32'hFFFF_FFFF, "CONFIG after a write");

    // partial strobes
    apb_access(1'b1, ADDR_CONTROL, 32'h0, 4'h7, 3'b000);
    if (apb_error !== 1'b1)
      fail("CONTROL write with pstrb 7 was not refused");
    apb_access(1'b1, ADDR_MAP, 32'h0, 4'hE, 3'b000);
    if (apb_error !== 1'b1)
      fail("MAP write with pstrb E was not refused");
    expect_read(ADDR_CONTROL, control_shadow, 32'hFFFF_FFFF, "CONTROL after a partial write");
    expect_read(ADDR_MAP, map_shadow, 32'hFFFF_FFFF, "MAP after a partial write");
    value = slope_word(0, 6, 1);
    expect_write(slope_address(0, 6, 1), {8'hA5, value}, 1'b0, "slope write with upper bits set");
    slope_check(0, 6, 1, value, "slope entry with upper bits written");
    apb_access(1'b1, slope_address(0, 6, 1), {8'h00, ~value}, 4'h3, 3'b000);
    if (apb_error !== 1'b1)
      fail("slope write with pstrb 3 was not refused");
    slope_check(0, 6, 1, value, "slope entry after a partial write");

    // lanes beyond LANES
    foreach (beyond_lanes[i]) begin
      apb_read(slope_address(0, 2, beyond_lanes[i]));
      if (apb_error !== 1'b1)
        fail($sformatf("slope read of lane %0d was not refused", beyond_lanes[i]));
      slope_write(0, 2, beyond_lanes[i], 24'h00_0001, 1'b1, $sformatf("slope write of lane %0d", beyond_lanes[i]));
    end

    // a map field beyond the lanes is refused at every port
    for (int p = 0; p < PORTS; p++) begin
      map_value = map_shadow;
      map_value[4 * p +: 4] = 4'(beyond_lanes[p % 2]);
      expect_write(ADDR_MAP, map_value, 1'b1, $sformatf("MAP with lane %0d at port %0d", beyond_lanes[p % 2], p));
    end
    expect_read(ADDR_MAP, map_shadow, 32'hFFFF_FFFF, "MAP after refused writes");

    // word addressing and protection
    expect_read(ADDR_CONTROL | 12'h3, control_shadow, 32'hFFFF_FFFF, "CONTROL at byte offset 3");
    apb_access(1'b0, ADDR_ID, 32'h0, 4'h0, 3'b111);
    if (apb_error || apb_rdata !== ID_VALUE)
      fail($sformatf("ID read with pprot 7 gave %h, pslverr %b", apb_rdata, apb_error));

    wait_frames_out();
    check_counters();
    check_frames(cycle);
  endtask

  // Port 5 stays disabled. Port 6 is enabled by the same CONTROL writes that set the link test and disabled by
  // those that clear it, so the frame at which port 6 changes is the first frame whose boundary took the snapshot.
  localparam int LATENCY = 528;
  localparam int DISABLED_PORT = 5;
  localparam int TOGGLED_PORT = 6;
  localparam logic [7:0] LINK_ENABLES = 8'h9F;
  localparam int LINK_STEPS = 6;
  localparam int REPLAY_FRAMES = 8;

  int link_lead [LINK_STEPS] = '{72, 56, 40, 28, 16, 4};
  int link_frame [LINK_STEPS];
  int link_write [LINK_STEPS];
  int link_taken [LINK_STEPS];

  // lane 3 on three ports, then lanes 1 and 4 on two each, and no port on its own lane
  function automatic logic [31:0] link_map(input bit second);
    int first_lanes [PORTS];
    int second_lanes [PORTS];
    logic [31:0] value;

    first_lanes = '{3, 3, lanes - 1, 0, 3, 1, 5, 2};
    second_lanes = '{5, 4, 4, 1, 2, 0, 3, 1};
    value = '0;
    for (int p = 0; p < PORTS; p++)
      value[4 * p +: 4] = 4'(second ? second_lanes[p] : first_lanes[p]);
    return value;
  endfunction

  // 1 for a pattern frame, 0 for a steered frame, -1 for none
  function automatic int frame_kind(input int p, input int f);
    if (!frame_seen[p][f])
      return -1;
    if (frame_pattern[p][f] != '0)
      return 1;
    if (frame_match[p][f] != '0)
      return 0;
    return -1;
  endfunction

  task automatic link_step(input int step, input int frame);
    bit on;

    on = step % 2 == 0;
    wait_until(frame_out(frame) - CROSSBAR_CYCLES - link_lead[step]);
    write_control({22'h0, on, 1'b1, LINK_ENABLES | (on ? 8'h40 : 8'h00)});
    link_frame[step] = frame;
    link_write[step] = int'(frame_out(frame) - CROSSBAR_CYCLES - apb_done_cycle);
  endtask

  function automatic void judge_link_step(input int step);
    int frame;
    int taken;
    int kind;
    bit on;
    bit shown;

    frame = link_frame[step];
    on = step % 2 == 0;
    taken = -1;
    for (int f = frame; f <= frame + 1; f++)
      if (taken < 0 && frame_seen[TOGGLED_PORT][f] == on)
        taken = f;
    link_taken[step] = taken;
    if (taken < 0) begin
      fail($sformatf("link step %0d: port %0d unchanged at frames %0d and %0d", step, TOGGLED_PORT, frame, frame + 1));
      return;
    end
    for (int f = frame - 1; f <= frame + 1; f++) begin
      shown = f >= taken ? on : !on;
      kind = shown ? 1 : 0;
      if (frame_seen[TOGGLED_PORT][f] != shown)
        fail($sformatf("link step %0d: port %0d %s frame %0d after changing at frame %0d", step, TOGGLED_PORT,
                       shown ? "misses" : "shows", f, taken));
      for (int p = 0; p < PORTS; p++)
        if (frame_seen[p][f] && frame_kind(p, f) != kind)
          fail($sformatf("link step %0d: frame %0d at port %0d is %s, but the snapshot %s it took force at frame %0d",
                         step, f, p, kind ? "not a pattern frame" : "not steered", on ? "setting" : "clearing",
                         taken));
    end
  endfunction

  task automatic run_link_test();
    int first;
    int last;
    logic [1:0] taken_late;
    string action;
    string kind;

    start_resets();
    read_identity();

    // bits 9 to 0 are kept, bit 9 reads back and resets to 0
    expect_read(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after reset");
    write_control(32'hFFFF_FE00);
    expect_read(ADDR_CONTROL, 32'h200, 32'hFFFF_FFFF, "CONTROL with bits 31 to 9 written");
    write_control(32'hFFFF_FDFF);
    expect_read(ADDR_CONTROL, 32'h1FF, 32'hFFFF_FFFF, "CONTROL with bit 9 clear");
    write_control(32'h0);
    bring_up(LINK_ENABLES, link_map(1'b0));
    expect_read(ADDR_CONTROL, {23'h0, 1'b1, LINK_ENABLES}, 32'hFFFF_FFFF, "CONTROL after bring-up");

    start_carrier();
    wait_latency();
    if (frame_latency != LATENCY)
      fail($sformatf("frames leave after %0d cycles, not %0d", frame_latency, LATENCY));
    first = next_frame(100);
    last = first + 2 * LINK_STEPS;
    if (last + 9 >= frame_count) begin
      fail($sformatf("case %s is too short for the link test steps", case_name));
      finish_run();
    end

    // set and cleared across boundaries, with a map change while it is set
    for (int step = 0; step < LINK_STEPS; step++) begin
      link_step(step, first + 1 + 2 * step);
      if (step == LINK_STEPS - 2) begin
        wait_until(frame_out(first + 2 + 2 * step) - 100);
        write_map(link_map(1'b1));
      end
    end
    expect_read(ADDR_CONTROL, {23'h0, 1'b1, LINK_ENABLES}, 32'hFFFF_FFFF, "CONTROL after the steps");

    // APB reset in mid-traffic with the link test set, and a read in the first cycle after it
    wait_until(frame_out(last) + 100);
    write_control({22'h0, 2'b11, LINK_ENABLES});
    wait_until(frame_out(last + 2) - 117);
    apb_reset_pulse(23.3);
    @(posedge clk_apb);
    expect_read(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL in the first cycle after the apb reset");
    if (apb_waits < 1)
      fail("CONTROL read in the first cycle after the apb reset did not wait for the synchronized reset");

    // steered again, from bank 1
    wait_until(frame_out(last + 4) + 10);
    write_control(32'h100);
    write_map(link_map(1'b0));
    wait_until(frame_out(last + 6) + 10);
    write_control({23'h0, 1'b1, LINK_ENABLES});

    wait_frames_out();
    check_counters();
    check_frames(cycle);
    taken_late = '0;
    for (int step = 0; step < LINK_STEPS; step++) begin
      judge_link_step(step);
      action = step % 2 == 0 ? "set" : "cleared";
      kind = step % 2 == 0 ? "pattern" : "steered";
      $display("link test %s %0d cycles before the boundary of frame %0d, first %s frame %0d", action,
               link_write[step], link_frame[step], kind, link_taken[step]);
      if (link_taken[step] >= 0)
        taken_late[link_taken[step] - link_frame[step]] = 1'b1;
    end
    if (taken_late != 2'b11)
      fail("the steps never place the snapshot on both sides of a boundary");
    for (int p = 0; p < PORTS; p++)
      for (int f = first; f <= last + 1; f++)
        if (frame_seen[p][f] && frame_seen[p][f - 1] && frame_mark[p][f] - frame_mark[p][f - 1] != POINTS)
          fail($sformatf("port %0d: frames %0d and %0d marked %0d cycles apart", p, f - 1, f,
                         frame_mark[p][f] - frame_mark[p][f - 1]));
    for (int f = 0; f < frame_count; f++)
      if (frame_seen[DISABLED_PORT][f])
        fail($sformatf("frame %0d reached the disabled port %0d", f, DISABLED_PORT));

    // core reset in mid-traffic with the link test set: the snapshot is sent again and carries it
    write_control({22'h0, 2'b11, LINK_ENABLES | 8'h40});
    restart_carrier(REPLAY_FRAMES);
    wait_until(frame_out(2) + 100);
    core_reset_pulse(4.0);
    @(posedge clk_apb);
    expect_read(ADDR_CONTROL, control_shadow, 32'hFFFF_FFFF, "CONTROL in the first cycle after the core reset");
    if (apb_waits != 0)
      fail($sformatf("CONTROL read after the core reset took %0d wait cycles", apb_waits));
    wait_until(frame_out(REPLAY_FRAMES - 1) + POINTS + 4);
    judge_replay("core reset with the link test");

    // A pulse shorter than a clk_core period gives two cycles of synchronized reset, fewer than the unreset valid
    // stages ahead of the crossbar hold, so stale lane valids reach it after the release.
    write_map(spread_map(0, 1));
    restart_carrier(REPLAY_FRAMES);
    wait_until(frame_out(2) + 100);
    @(posedge clk_core);
    #(0.2 * period_ns);
    core_reset_pulse(0.4 * period_ns);
    wait_until(frame_out(REPLAY_FRAMES - 1) + POINTS + 4);
    judge_replay("short core reset with the link test");
  endtask

  // frames 3 and 4 are lost to a core reset 100 cycles into frame 2, and frame 5 is the first after it
  function automatic void judge_replay(input string what);
    int lane;
    bit shown;

    for (int f = 0; f < REPLAY_FRAMES; f++)
      for (int p = 0; p < PORTS; p++) begin
        shown = control_shadow[p] && (f < 2 || f >= 5);
        lane = int'(map_shadow[4 * p +: 4]);
        if (frame_seen[p][f] != shown)
          fail($sformatf("%s: port %0d %s replayed frame %0d", what, p, shown ? "misses" : "shows", f));
        else if (shown && !frame_pattern[p][f][lane])
          fail($sformatf("%s: replayed frame %0d at port %0d is not the pattern of lane %0d", what, f, p, lane));
      end
  endfunction

  // figures of the sustained window
  task automatic report_figures();
    longint spread;
    longint lowest;
    longint highest;
    longint window;

    spread = 0;
    for (int f = 0; f < frame_count; f++) begin
      lowest = -1;
      highest = -1;
      for (int p = 0; p < PORTS; p++)
        if (figure_ports[p] && frame_seen[p][f]) begin
          if (lowest < 0 || frame_mark[p][f] < lowest)
            lowest = frame_mark[p][f];
          if (frame_mark[p][f] > highest)
            highest = frame_mark[p][f];
        end
      if (highest - lowest > spread)
        spread = highest - lowest;
    end
    window = last_frame_end - first_mark + 1;
    if (first_mark < 0 || window < 2 * POINTS || longest_interval == 0) begin
      fail("the workload gave no sustained window");
      return;
    end
    $display("FIGURE frame_cycles %0d", longest_interval);
    $display("FIGURE valid_pct %0d", full_cycles * 100 / window);
    $display("FIGURE latency_cycles %0d", frame_latency);
    $display("FIGURE latency_spread_cycles %0d", spread);
    if (longest_interval != POINTS)
      fail($sformatf("frames follow each other after up to %0d cycles", longest_interval));
    if (full_cycles != window)
      fail($sformatf("%0d of %0d cycles in the window have a valid bin at every port", full_cycles, window));
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, the first printed above", errors);
    $finish;

    // the simulation ends with this time step
    #1;
  endtask

  // test sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    apb_phase_ns = period_ns * (0.137 + 0.311 * (test_name.len() % 11));

    case (test_name)
      "workload", "swap", "apb_reset", "slope_abort", "remap", "apb_errors", "resets": load_vectors("nominal");
      "link_test": begin
        load_vectors("nominal");
        load_pattern();
      end
      "phases": load_vectors("phases");
      "error_counts": begin
        load_vectors("framing");
        load_steps("error_counts");
      end
      "core_reset": load_vectors("core_reset");
      "framing": load_vectors("framing");
      "gap": load_vectors("gap");
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    case (test_name)
      "workload": run_workload();
      "swap": run_swap();
      "phases": run_phases();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "slope_abort": run_slope_abort();
      "resets": run_resets();
      "framing", "gap": run_framing();
      "error_counts": run_error_counts();
      "remap": run_remap();
      "apb_errors": run_apb_errors();
      "link_test": run_link_test();
      default: ;
    endcase
    finish_run();
  end

endmodule
