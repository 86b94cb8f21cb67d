`timescale 1ns / 1ps

module reset_x_tb;

  localparam int PORTS = 8;
  localparam int BINS = 256;
  localparam int LATENCY = 528;
  localparam int CARRIER_DEPTH = 1 << 16;

  // Port 4 stays disabled, so that a disabled port is judged in traffic too.
  localparam logic [7:0]  ENABLES = 8'hEF;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_MAP = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_SLOPE = 12'h800;
  localparam int GROUPS_PER_FRAME = 16;

  // Reset points, as the edge at which the synchronized core reset acts, counted from the cycle that presents a
  // frame's bin 0 at the ports. The slope table's macro takes the group read of group g at edge 16 g - 10, so edge
  // 70 clears the core at the same edge as the read of group 5.
  localparam int AT_BOUNDARY = 0;
  localparam int AT_MID_FRAME = 128;
  localparam int AT_GROUP_READ = 70;

  // The snapshot handshake takes well under 100 core cycles, so a configuration is in force at every frame
  // boundary that comes this many core cycles after its write, or the first transfer after an APB reset, completed.
  localparam int CROSSING = 256;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n;
  logic        rst_apb_n;
  logic        carrier_valid = 1'b0;
  logic        carrier_frame = 1'b0;
  logic [11:0] carrier_i = 12'd0;
  logic [11:0] carrier_q = 12'd0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [3:0]  apb_pstrb = 4'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [15:0] scan_out;
  logic [7:0]  elem_valid;
  logic [7:0]  elem_frame;
  logic [95:0] elem_i;
  logic [95:0] elem_q;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  always #0.5 clk_core = ~clk_core;
  always #2.5 clk_apb = ~clk_apb;

  tbf dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_apb       (clk_apb),
    .rst_apb_n     (rst_apb_n),
    .carrier_valid (carrier_valid),
    .carrier_frame (carrier_frame),
    .carrier_i     (carrier_i),
    .carrier_q     (carrier_q),
    .elem_valid    (elem_valid),
    .elem_frame    (elem_frame),
    .elem_i        (elem_i),
    .elem_q        (elem_q),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pprot     (3'd0),
    .apb_pstrb     (apb_pstrb),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Five phases up to the first run of frames, then a phase in and a phase after each reset from running: core,
  // APB and both, each at a frame boundary, in mid-frame and at a group read.
  localparam int KINDS = 3;
  localparam int POINTS = 3;
  localparam int PHASES = 5 + 2 * KINDS * POINTS;
  localparam int GROUPS = 13;
  string kind_names [KINDS] = '{"core_reset", "apb_reset", "both_resets"};
  string point_names [POINTS] = '{"boundary", "mid_frame", "group_read"};
  int point_offsets [POINTS] = '{AT_BOUNDARY, AT_MID_FRAME, AT_GROUP_READ};
  string phase_names [PHASES];
  string group_names [GROUPS] = '{"elem_valid", "elem_frame", "elem_data", "elem_data_valid", "apb_pready",
                                  "apb_pslverr", "apb_prdata", "u_input_buffer.u_ram.u_macro/clk",
                                  "u_weight_gen.u_slope_table.u_ram.u_macro/clk", "u_reorder.u_ram0.u_macro/wclk",
                                  "u_reorder.u_ram0.u_macro/rclk", "u_reorder.u_ram1.u_macro/wclk",
                                  "u_reorder.u_ram1.u_macro/rclk"};
  int phase;
  int samples [PHASES][GROUPS];
  int unknown [PHASES][GROUPS];
  int wrong [PHASES][GROUPS];
  int frames_shown [PHASES];
  int early_frames [PHASES];
  string misses [$];

  function automatic void name_phases();
    phase_names[0] = "core_alone_from_x";
    phase_names[1] = "apb_alone_from_x";
    phase_names[2] = "both_resets";
    phase_names[3] = "after_both_resets";
    phase_names[4] = "running";
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int point = 0; point < POINTS; point++) begin
        phase_names[5 + 2 * (POINTS * kind + point)] = {kind_names[kind], "_", point_names[point]};
        phase_names[6 + 2 * (POINTS * kind + point)] = {"after_", kind_names[kind], "_", point_names[point]};
      end
    end
  endfunction

  // carrier
  // The nominal vectors from their first strobe on, a whole number of frames, are played over and over from time 0,
  // so the strobes keep their cadence of 256 cycles through every reset.
  logic [25:0] carrier_words [CARRIER_DEPTH];
  int carrier_first;
  int carrier_period;
  int carrier_index;

  function automatic bit load_carrier();
    string path;
    int frames;
    if (!$value$plusargs("carrier=%s", path)) begin
      return 1'b0;
    end
    for (int line = 0; line < CARRIER_DEPTH; line++) begin
      carrier_words[line] = 'x;
    end
    $readmemh(path, carrier_words);
    carrier_first = -1;
    for (int line = 0; line < CARRIER_DEPTH && carrier_first < 0; line++) begin
      if (carrier_words[line][25:24] === 2'b11) begin
        carrier_first = line;
      end
    end
    frames = 0;
    while (carrier_first >= 0 && carrier_first + (frames + 1) * BINS <= CARRIER_DEPTH
           && !$isunknown(carrier_words[carrier_first + (frames + 1) * BINS - 1])
           && carrier_words[carrier_first + frames * BINS][25:24] === 2'b11) begin
      frames++;
    end
    carrier_period = frames * BINS;
    for (int line = carrier_first + 1; line < carrier_first + carrier_period; line++) begin
      if (carrier_words[line][24] && line % BINS != carrier_first % BINS) begin
        return 1'b0;
      end
    end
    return frames > 0;
  endfunction

  always @(negedge clk_core) begin
    #0.2;
    {carrier_valid, carrier_frame, carrier_i, carrier_q} = carrier_words[carrier_first + carrier_index];
    carrier_index = (carrier_index + 1) % carrier_period;
  end

  // A domain's synchronized reset acts at the third rising edge of its clock after the pin falls. After the pin
  // rises the core takes carrier transfers from the fifth rising edge on.
  longint core_cycle;
  int  core_edges;
  int  core_free_edges;
  int  apb_edges;
  bit  core_cleared;
  bit  apb_cleared;

  always @(posedge clk_apb) begin
    apb_edges = rst_apb_n === 1'b0 ? apb_edges + 1 : 0;
    apb_cleared |= apb_edges >= 3;
  end

  // configuration history
  // Each change of the enables in CONTROL may reach the ports from the cycle in which it is made, and must have
  // reached them CROSSING cycles after it completed.
  typedef struct {
    longint first;
    longint last;
    logic [7:0] enables;
  } change_t;
  change_t changes [$];
  logic [31:0] control_value;

  function automatic void begin_change(logic [7:0] enables);
    changes.push_back('{first: core_cycle, last: 64'h7FFF_FFFF_FFFF_FFFF, enables: enables});
  endfunction

  function automatic void end_change();
    changes[changes.size() - 1].last = core_cycle + CROSSING;
  endfunction

  // the ports that may show a frame whose bin 0 is due in cycle mark, the observed set if it is one of them
  function automatic logic [7:0] ports_at(longint mark, logic [7:0] observed);
    logic [7:0] settled;
    logic [7:0] allowed [$];
    settled = 8'h00;
    foreach (changes[index]) begin
      if (changes[index].last <= mark) begin
        settled = changes[index].enables;
      end else if (changes[index].first <= mark) begin
        allowed.push_back(changes[index].enables);
      end
    end
    allowed.push_back(settled);
    foreach (allowed[index]) begin
      if (observed === allowed[index]) begin
        return observed;
      end
    end
    return settled;
  endfunction

  // frames
  // Every strobe that the core takes starts a frame, because the vectors keep the cadence, and its bin 0 reaches
  // the ports LATENCY cycles after the cycle that presents the strobe, unless a core reset acts first. A strobe
  // taken at rising edge n was presented in the cycle before it, so bin 0 is due after edge n - 1 + LATENCY. The
  // first frame after a core reset comes long after the snapshot of CONTROL has returned to the core, so the reset
  // needs no entry in the history.
  longint frame_marks [$];
  longint frame_start = -1;
  logic [7:0] frame_ports;
  int frames_due;
  bit after_core_reset;

  always @(posedge clk_core) begin
    core_cycle++;
    core_edges = rst_core_n === 1'b0 ? core_edges + 1 : 0;
    core_free_edges = rst_core_n === 1'b1 ? core_free_edges + 1 : 0;
    core_cleared |= core_edges >= 3;
    if (core_edges >= 3) begin
      frame_marks.delete();
      frame_start = -1;
      after_core_reset = 1'b1;
    end else if (core_cleared && core_free_edges >= 5 && carrier_valid && carrier_frame) begin
      frame_marks.push_back(core_cycle - 1 + LATENCY);
    end
  end

  function automatic void count(int group, logic unknown_value, logic wrong_value);
    samples[phase][group]++;
    unknown[phase][group] += unknown_value;
    wrong[phase][group] += !unknown_value && wrong_value;
  endfunction

  // A port without a valid bin drives valid, frame and data low, and the data of a valid bin must be known. A
  // frame mark at the ports after a core reset and ahead of the first frame due from a strobe taken after it
  // belongs to a frame that the reset should have dropped.
  always @(negedge clk_core) begin
    if (core_cleared) begin
      logic [7:0] expected_valid;
      logic [7:0] expected_frame;
      logic [95:0] quiet_i;
      logic [95:0] quiet_q;
      logic [95:0] shown_i;
      logic [95:0] shown_q;
      if (frame_marks.size() > 0 && frame_marks[0] == core_cycle) begin
        void'(frame_marks.pop_front());
        frame_start = core_cycle;
        frame_ports = ports_at(core_cycle, elem_frame);
        frames_shown[phase] += frame_ports != 8'h00;
        frames_due++;
        after_core_reset = 1'b0;
      end
      early_frames[phase] += after_core_reset && (|elem_frame) === 1'b1;
      if (frame_start >= 0 && core_cycle - frame_start >= BINS) begin
        frame_start = -1;
      end
      expected_valid = frame_start >= 0 ? frame_ports : 8'h00;
      expected_frame = frame_start == core_cycle ? frame_ports : 8'h00;
      for (int port = 0; port < PORTS; port++) begin
        quiet_i[port * 12 +: 12] = expected_valid[port] ? 12'd0 : elem_i[port * 12 +: 12];
        quiet_q[port * 12 +: 12] = expected_valid[port] ? 12'd0 : elem_q[port * 12 +: 12];
        shown_i[port * 12 +: 12] = expected_valid[port] ? elem_i[port * 12 +: 12] : 12'd0;
        shown_q[port * 12 +: 12] = expected_valid[port] ? elem_q[port * 12 +: 12] : 12'd0;
      end
      count(0, $isunknown(elem_valid), elem_valid != expected_valid);
      count(1, $isunknown(elem_frame), elem_frame != expected_frame);
      count(2, $isunknown({quiet_i, quiet_q}), {quiet_i, quiet_q} != '0);
      if (expected_valid != 8'h00) begin
        count(3, $isunknown({shown_i, shown_q}), 1'b0);
      end
    end
  end

  // gated macro clock pins
  // Each gate's enable register clears at the edge at which the synchronized core reset acts, and the gate's latch
  // takes the cleared enable while the clock is low after that edge, so the six pins must be known from that
  // falling edge on. They are judged from it after the first core reset to the end, just after every edge of
  // clk_core, so that no later reset may leave them unknown either.
  localparam int GATED_PINS = 6;
  localparam int FIRST_GATED_GROUP = 7;
  logic [0:GATED_PINS-1] gated_pins;
  bit gated_pins_judged;

  assign gated_pins = {dut.\u_input_buffer.u_ram.u_macro .clk, dut.\u_weight_gen.u_slope_table.u_ram.u_macro .clk,
                       dut.\u_reorder.u_ram0.u_macro .wclk, dut.\u_reorder.u_ram0.u_macro .rclk,
                       dut.\u_reorder.u_ram1.u_macro .wclk, dut.\u_reorder.u_ram1.u_macro .rclk};

  always @(clk_core) begin
    #0.1;
    gated_pins_judged |= clk_core === 1'b0 && core_edges >= 3;
    if (gated_pins_judged) begin
      for (int pin = 0; pin < GATED_PINS; pin++) begin
        count(FIRST_GATED_GROUP + pin, $isunknown(gated_pins[pin]), 1'b0);
      end
    end
  end

  // Read data is judged in the access cycle of a CONTROL read, and must be low in every other cycle.
  always @(negedge clk_apb) begin
    if (apb_cleared) begin
      bit reading;
      reading = apb_pready === 1'b1 && apb_psel && !apb_pwrite;
      count(4, $isunknown(apb_pready), apb_edges >= 3 && apb_pready);
      count(5, $isunknown(apb_pslverr), apb_pready === 1'b1 && apb_pslverr);
      if (reading && apb_paddr == ADDR_CONTROL) begin
        count(6, $isunknown(apb_prdata), apb_prdata != control_value);
      end else begin
        count(6, $isunknown(apb_prdata), !reading && apb_prdata != '0);
      end
    end
  end

  // APB transfers, each with its setup cycle at the next falling edge of clk_apb
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'd0;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    for (waited = 0; waited < 64 && apb_pready !== 1'b1; waited++) begin
      @(negedge clk_apb);
    end
    if (waited == 64) begin
      misses.push_back($sformatf("transfer to 0x%03h without apb_pready", address));
    end
    read_data = apb_prdata;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored);
  endtask

  task automatic read_control();
    logic [31:0] ignored;
    transfer(1'b0, ADDR_CONTROL, 32'd0, ignored);
  endtask

  // the core out of reset and its reset flag cleared
  task automatic await_core();
    logic [31:0] status;
    int reads;
    status = 32'hFFFF_FFFF;
    for (reads = 0; reads < 64 && status[2] !== 1'b0; reads++) begin
      transfer(1'b0, ADDR_STATUS, 32'd0, status);
    end
    if (status[2] !== 1'b0) begin
      misses.push_back("STATUS bit 2 did not clear");
    end
    write_register(ADDR_STATUS, 32'h0000_0010);
  endtask

  // slope tables
  // Every entry of a bank gets a defined value, so that every bin that a frame steers from it is defined. The
  // number of lanes is read from CONFIG, and the bank that is neither committed nor requested is loaded first.
  int lanes;
  logic requested_bank;

  // A write without apb_pready ends the load, so that a core that never answers costs one time-out.
  task automatic load_bank(logic bank);
    logic [31:0] ignored;
    int missed;
    missed = misses.size();
    for (int group = 0; group < GROUPS_PER_FRAME && misses.size() == missed; group++) begin
      for (int lane = 0; lane < lanes && misses.size() == missed; lane++) begin
        logic [13:0] slope;
        logic [9:0] offset;
        slope = 14'(1237 * (GROUPS_PER_FRAME * lane + group) + 4099 * bank);
        offset = 10'(331 * lane + 29 * group + 512 * bank);
        transfer(1'b1, ADDR_SLOPE + 12'(1024 * bank + 64 * group + 4 * lane), {8'd0, slope, offset}, ignored);
      end
    end
  endtask

  task automatic load_tables();
    logic [31:0] config_word;
    logic [31:0] status;
    int reads;
    await_core();
    transfer(1'b0, ADDR_CONFIG, 32'd0, config_word);
    lanes = config_word[3:0];
    if (lanes == 0 || $isunknown(config_word)) begin
      misses.push_back($sformatf("CONFIG reads 0x%08h", config_word));
      lanes = 1;
    end
    load_bank(1'b1);
    requested_bank = 1'b1;
    write_register(ADDR_CONTROL, {23'd0, requested_bank, 8'h00});
    control_value = {23'd0, requested_bank, 8'h00};
    status = 32'd0;
    for (reads = 0; reads < 256 && status[1:0] !== 2'b01; reads++) begin
      transfer(1'b0, ADDR_STATUS, 32'd0, status);
    end
    if (status[1:0] !== 2'b01) begin
      misses.push_back("bank 1 did not become the active bank");
    end
    load_bank(1'b0);
  endtask

  // the map and the enables, after the core is seen out of reset
  // The map gives port p lane LANES - 1 - p, so that the last lanes are shown as well.
  task automatic enable_ports();
    logic [31:0] lane_map;
    await_core();
    for (int port = 0; port < PORTS; port++) begin
      lane_map[4 * port +: 4] = 4'((lanes - 1 - port + PORTS * lanes) % lanes);
    end
    write_register(ADDR_MAP, lane_map);
    begin_change(ENABLES);
    write_register(ADDR_CONTROL, {23'd0, requested_bank, ENABLES});
    control_value = {23'd0, requested_bank, ENABLES};
    end_change();
  endtask

  // The pin falls in the cycle that makes the synchronized core reset act at edge offset of the next frame due
  // at the ports.
  task automatic await_point(int offset);
    longint fall;
    fall = -1;
    foreach (frame_marks[index]) begin
      if (fall < 0 && frame_marks[index] + offset - 3 > core_cycle + 1) begin
        fall = frame_marks[index] + offset - 3;
      end
    end
    if (fall < 0) begin
      misses.push_back($sformatf("no frame due for a reset at edge %0d of a frame", offset));
      return;
    end
    while (core_cycle != fall) begin
      @(negedge clk_core);
    end
    #0.2;
  endtask

  // After an APB reset the ports are left disabled for some frames before they are enabled again.
  task automatic reset_from_running(int kind, int point);
    realtime released;
    await_point(point_offsets[point]);
    phase = 5 + 2 * (POINTS * kind + point);
    if (kind != 0) begin
      begin_change(8'h00);
      control_value = 32'd0;
      requested_bank = 1'b0;
    end
    rst_core_n = kind == 1;
    rst_apb_n = kind == 0;
    #(kind == 0 ? 20 : kind == 1 ? 50 : 30);
    phase++;
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    released = $realtime;
    read_control();
    if (kind != 0) begin
      end_change();
    end
    if (kind == 1) begin
      #(released + 600 - $realtime);
    end
    if (kind != 0) begin
      enable_ports();
    end
    #(released + (kind == 1 ? 1700 : 1300) - $realtime);
  endtask

  // Pins change 0.2 ns after a falling edge of clk_core, away from every rising edge of both clocks.
  initial begin
    string first;
    name_phases();
    if (!$value$plusargs("first=%s", first) || (first != "core" && first != "apb")) begin
      $display("CONTROL NO START");
      $finish;
    end
    if (!load_carrier()) begin
      $display("CONTROL NO CARRIER");
      $finish;
    end

    // one reset alone from X, then both, with the carrier running from the start
    phase = first == "core" ? 0 : 1;
    rst_core_n = first != "core";
    rst_apb_n = first != "apb";
    #40.2;
    phase = 2;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    control_value = 32'd0;
    requested_bank = 1'b0;
    #30;

    // bring-up: tables, map and enables, then a run of frames
    // The tables are loaded once the first frame is due at the ports, so that the slope table sees its first
    // access only after a frame has passed through every stage in front of it.
    phase = 3;
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    read_control();
    wait (frames_due > 0);
    load_tables();
    enable_ports();
    #1100;
    phase = 4;
    #1000;

    for (int kind = 0; kind < KINDS; kind++) begin
      for (int point = 0; point < POINTS; point++) begin
        reset_from_running(kind, point);
      end
    end

    for (int p = 0; p < PHASES; p++) begin
      for (int g = 0; g < GROUPS; g++) begin
        $display("CONTROL %s %s %0d %0d %0d", phase_names[p], group_names[g], unknown[p][g], wrong[p][g],
                 samples[p][g]);
      end
      $display("CONTROL %s frames %0d", phase_names[p], frames_shown[p]);
      $display("CONTROL %s early %0d", phase_names[p], early_frames[p]);
    end
    foreach (misses[index]) begin
      $display("CONTROL MISS %s", misses[index]);
    end
    $display("CONTROL DONE");
    $finish;
  end

endmodule
