diff --git a/rtl/tbf.sv b/rtl/tbf.sv
index 4b2f93c..56f1414 100644
--- a/rtl/tbf.sv
+++ b/rtl/tbf.sv
@@ -90,7 +90,7 @@ module tbf #(
   logic [2:0]                  register_index;
   logic                        register_error;
   logic [31:0]                 register_data;
-  logic [8:0]                  control;
+  logic [9:0]                  control;
   logic [31:0]                 map;
   logic                        snapshot_ready;
   logic                        snapshot_start;
@@ -98,7 +98,7 @@ module tbf #(
   logic                        snapshot_pending;
   logic                        snapshot_arrived;
   logic                        snapshot_valid;
-  logic [8:0]                  core_control;
+  logic [9:0]                  core_control;
   logic [31:0]                 core_map;
   logic [PORTS-1:0][3:0]       config_map;
 
@@ -261,6 +261,7 @@ module tbf #(
     .lane_q         (rotated_q),
     .config_map     (config_map),
     .config_enable  (core_control[7:0]),
+    .config_link_test (core_control[9]),
     .snapshot_valid (snapshot_valid),
     .elem_valid     (elem_valid),
     .elem_frame     (elem_frame),
@@ -340,7 +341,7 @@ module tbf #(
   );
 
   tbf_cdc_handshake #(
-    .REQUEST_WIDTH (41)
+    .REQUEST_WIDTH (42)
   ) u_config_cdc (
     .clk_send       (clk_apb),
     .rst_send_n     (apb_rst_n),
diff --git a/rtl/tbf_crossbar.sv b/rtl/tbf_crossbar.sv
index f1f17fa..d27abab 100644
--- a/rtl/tbf_crossbar.sv
+++ b/rtl/tbf_crossbar.sv
@@ -9,6 +9,7 @@ module tbf_crossbar #(
   input  logic [LANES-1:0][11:0] lane_q,
   input  logic [7:0][3:0]        config_map,
   input  logic [7:0]             config_enable,
+  input  logic                   config_link_test,
   input  logic                   snapshot_valid,
   output logic [7:0]             elem_valid,
   output logic [7:0]             elem_frame,
@@ -27,6 +28,8 @@ module tbf_crossbar #(
   logic [PORTS-1:0] enable_active;
   logic [PORTS-1:0][3:0] map_now;
   logic [PORTS-1:0] enable_now;
+  logic link_active;
+  logic link_now;
 
   assign boundary = lane_valid[0] && lane_first[0];
 
@@ -37,9 +40,11 @@ module tbf_crossbar #(
   always_comb begin
     map_now = map_active;
     enable_now = enable_active;
+    link_now = link_active;
     if (boundary) begin
       map_now = config_map;
       enable_now = snapshot_seen ? config_enable : '0;
+      link_now = config_link_test;
     end
   end
 
@@ -48,12 +53,28 @@ module tbf_crossbar #(
       snapshot_age <= '0;
       map_active <= '0;
       enable_active <= '0;
+      link_active <= 1'b0;
     end else begin
       if ((snapshot_valid || snapshot_age != '0) && !snapshot_seen) begin
         snapshot_age <= snapshot_age + 4'd1;
       end
       map_active <= map_now;
       enable_active <= enable_now;
+      link_active <= link_now;
+    end
+  end
+
+  // bin index of the frame at the lanes
+  logic [7:0] bin_count;
+  logic [7:0] bin_now;
+
+  assign bin_now = boundary ? 8'd0 : bin_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      bin_count <= '0;
+    end else if (lane_valid[0]) begin
+      bin_count <= bin_now + 8'd1;
     end
   end
 
@@ -100,11 +121,30 @@ module tbf_crossbar #(
     end
   end
 
-  // reset is in the data term as well, so a port drives zeros from the first cycle of a core reset
+  // port data, or the link test pattern in its place
+  // The steered data and the open condition are kept as nets of their own, so that a layout built before the link
+  // test keeps its lane select logic and takes the pattern through one choice in front of each data register.
+  // Reset is in the open condition, so a port drives zeros from the first cycle of a core reset.
+  (* keep *) logic [PORTS-1:0] port_open;
+  (* keep *) logic [PORTS-1:0][11:0] steered_i;
+  (* keep *) logic [PORTS-1:0][11:0] steered_q;
+  logic [PORTS-1:0][11:0] pattern_i;
+  logic [PORTS-1:0][11:0] pattern_q;
+
+  always_comb begin
+    for (int p = 0; p < PORTS; p++) begin
+      port_open[p] = select_valid[p] && enable_now[p] && rst_n;
+      steered_i[p] = port_open[p] ? select_i[p] : '0;
+      steered_q[p] = port_open[p] ? select_q[p] : '0;
+      pattern_i[p] = port_open[p] ? {4'd0, bin_now} : '0;
+      pattern_q[p] = port_open[p] ? 12'(16 * p) + {8'd0, map_now[p]} : '0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int p = 0; p < PORTS; p++) begin
-      port_i[p] <= select_valid[p] && enable_now[p] && rst_n ? select_i[p] : '0;
-      port_q[p] <= select_valid[p] && enable_now[p] && rst_n ? select_q[p] : '0;
+      port_i[p] <= link_now ? pattern_i[p] : steered_i[p];
+      port_q[p] <= link_now ? pattern_q[p] : steered_q[p];
     end
     elem_i <= rst_n ? port_i : '0;
     elem_q <= rst_n ? port_q : '0;
diff --git a/rtl/tbf_regs.sv b/rtl/tbf_regs.sv
index d457be1..a9cf40f 100644
--- a/rtl/tbf_regs.sv
+++ b/rtl/tbf_regs.sv
@@ -16,7 +16,7 @@ module tbf_regs #(
   input  logic        snapshot_done,
   output logic        snapshot_start,
   output logic        snapshot_pending,
-  output logic [8:0]  control,
+  output logic [9:0]  control,
   output logic [31:0] map
 );
 
@@ -82,7 +82,7 @@ module tbf_regs #(
       map <= '0;
     end else begin
       if (write_control) begin
-        control <= write_data[8:0];
+        control <= write_data[9:0];
       end
       if (write_map) begin
         map <= write_data;
@@ -127,9 +127,9 @@ module tbf_regs #(
   // read data
   always_comb begin
     case (index)
-      ID: read_data = 32'h5442_4601;
+      ID: read_data = 32'h5442_4602;
       CONFIG: read_data = {24'd0, 4'(PORTS), 4'(LANES)};
-      CONTROL: read_data = {23'd0, control};
+      CONTROL: read_data = {22'd0, control};
       MAP: read_data = map;
       STATUS: read_data = {27'd0, core_reset_seen, snapshot_pending, core_in_reset, status[1:0]};
       FRAMES: read_data = status[33:2];
diff --git a/model/tbf_model.py b/model/tbf_model.py
index 605905b..cf0ebf5 100644
--- a/model/tbf_model.py
+++ b/model/tbf_model.py
@@ -6,6 +6,7 @@ POINTS = 256
 GROUP_BINS = 16
 GROUPS = POINTS // GROUP_BINS
 MODEL_LANES = 10
+PORTS = 8
 BANKS = 2
 
 TWIDDLE_ONE = 8192
@@ -37,6 +38,11 @@ RESTART_CYCLES = 8
 LATENCY_MIN = READ_START + 255 + 227
 LATENCY_MAX = 560
 
+# registers
+ID_VALUE = 0x54424602
+CONTROL_BITS = 10
+CONTROL_LINK_TEST = 1 << 9
+
 
 # integer helpers
 
@@ -435,3 +441,31 @@ def run_carrier(cycles, tables, lanes=MODEL_LANES, core_reset_cycle=0):
 
     result.frames = frames
     return result
+
+
+# registers
+
+def control_value(written):
+    return written & ((1 << CONTROL_BITS) - 1)
+
+
+def map_lane(map_value, port):
+    return (map_value >> (4 * port)) & 15
+
+
+# element ports
+
+def link_test_frame(port, lane):
+    if not (0 <= port < PORTS and 0 <= lane < MODEL_LANES):
+        raise ValueError(f"no port {port} or lane {lane}")
+    return [(index, 16 * port + lane) for index in range(POINTS)]
+
+
+def port_frame(frame, bank, control, map_value, port):
+    # a disabled port stays low, so it shows no frame
+    if not (control >> port) & 1:
+        return None
+    lane = map_lane(map_value, port)
+    if control & CONTROL_LINK_TEST:
+        return link_test_frame(port, lane)
+    return frame.outputs[bank][lane]
diff --git a/tb/tbf_tb.sv b/tb/tbf_tb.sv
index 154faf9..3dfd655 100644
--- a/tb/tbf_tb.sv
+++ b/tb/tbf_tb.sv
@@ -11,9 +11,10 @@ module tbf_tb;
   localparam int CARRIER_DEPTH = 1 << 16;
   localparam int META_DEPTH = 16 + MAX_FRAMES;
   localparam int SLOPE_DEPTH = 2 * 16 * MODEL_LANES;
+  localparam int PATTERN_DEPTH = PORTS * MODEL_LANES * POINTS;
   localparam int MAX_EVENTS = 128;
 
-  localparam logic [31:0] ID_VALUE = 32'h5442_4601;
+  localparam logic [31:0] ID_VALUE = 32'h5442_4602;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CONFIG = 12'h004;
   localparam logic [11:0] ADDR_CONTROL = 12'h008;
@@ -21,6 +22,7 @@ module tbf_tb;
   localparam logic [11:0] ADDR_STATUS = 12'h010;
   localparam logic [11:0] ADDR_FRAMES = 12'h014;
   localparam logic [11:0] ADDR_ERRORS = 12'h018;
+  localparam int LINK_TEST = 9;
 
   // the fft and the reorder alone take longer than this, so a frame mark
   // belongs to the latest strobe at least this far back
@@ -200,6 +202,28 @@ module tbf_tb;
     end
   endtask
 
+  // link test pattern of each port and lane, from the model
+  logic [24:0] pattern_mem [0:PATTERN_DEPTH-1];
+  bit pattern_loaded = 1'b0;
+
+  task automatic load_pattern();
+    string path;
+
+    for (int i = 0; i < PATTERN_DEPTH; i++)
+      pattern_mem[i] = 25'h100_0000;
+    path = $sformatf("%s/link_test/pattern.hex", vector_dir);
+    $readmemh(path, pattern_mem);
+    if (pattern_mem[PATTERN_DEPTH - 1][24] !== 1'b0) begin
+      fail($sformatf("%s holds fewer than %0d lines", path, PATTERN_DEPTH));
+      finish_run();
+    end
+    pattern_loaded = 1'b1;
+  endtask
+
+  function automatic logic [23:0] pattern_word(input int port, input int lane, input int index);
+    return pattern_mem[(port * MODEL_LANES + lane) * POINTS + index][23:0];
+  endfunction
+
   function automatic logic [23:0] expected_word(input int frame, input int bank, input int lane, input int index);
     return expected_mem[((frame * 2 + bank) * MODEL_LANES + lane) * POINTS + index][23:0];
   endfunction
@@ -387,7 +411,7 @@ module tbf_tb;
   task automatic write_control(input logic [31:0] data);
     expect_write(ADDR_CONTROL, data, 1'b0, "CONTROL");
     if (!apb_error) begin
-      control_shadow = data & 32'h1FF;
+      control_shadow = data & 32'h3FF;
       record_config(apb_done_cycle);
     end
   endtask
@@ -435,6 +459,14 @@ module tbf_tb;
   int core_resets = 0;
   bit checks_on = 1'b0;
 
+  // The ports close at the third rising edge after rst_core_n falls. They can open again no earlier than the
+  // release at the fourth edge after it rises, plus 15 cycles to a boundary and the crossbar's 2 cycles.
+  localparam int CLOSE_EDGES = 3;
+  localparam int OPEN_EDGES = 4 + 15 + 2;
+
+  longint closed_from = -1;
+  longint open_from = -1;
+
   task automatic core_reset_pulse(input real width_ns);
     int quiet;
     int excused;
@@ -442,9 +474,12 @@ module tbf_tb;
     void'(open_window(CUT, cycle, cycle + 8));
     quiet = open_window(QUIET, cycle + 9, cycle + 1_000_000);
     excused = open_window(EXCUSED, cycle, cycle + 1_000_000);
+    closed_from = cycle + CLOSE_EDGES;
+    open_from = -1;
     rst_core_n = 1'b0;
     #(width_ns);
     rst_core_n = 1'b1;
+    open_from = cycle + OPEN_EDGES;
     window_to[quiet] = cycle + 300;
     window_to[excused] = cycle + MAX_LATENCY + 2 * POINTS;
     core_resets++;
@@ -505,11 +540,13 @@ module tbf_tb;
   int frame_latency = -1;
   bit frame_seen [PORTS][MAX_FRAMES];
   logic [19:0] frame_match [PORTS][MAX_FRAMES];
+  logic [MODEL_LANES-1:0] frame_pattern [PORTS][MAX_FRAMES];
   longint frame_mark [PORTS][MAX_FRAMES];
   bit in_frame [PORTS];
   int frame_bin [PORTS];
   int frame_index [PORTS];
   logic [19:0] match [PORTS];
+  logic [MODEL_LANES-1:0] pattern_hit [PORTS];
   longint last_mark [PORTS];
   longint longest_interval = 0;
   longint first_mark = -1;
@@ -594,6 +631,7 @@ module tbf_tb;
       frame_bin[p] = 0;
       frame_index[p] = f;
       match[p] = '1;
+      pattern_hit[p] = pattern_loaded ? '1 : '0;
       frame_mark[p][f] = cycle;
     end else if (!in_frame[p]) begin
       fail($sformatf("port %0d: valid bin outside a frame", p));
@@ -612,21 +650,39 @@ module tbf_tb;
         for (int lane = 0; lane < MODEL_LANES; lane++)
           if (lane >= lanes || sample !== expected_word(f, bank, lane, frame_bin[p]))
             match[p][bank * MODEL_LANES + lane] = 1'b0;
+    for (int lane = 0; lane < MODEL_LANES; lane++)
+      if (lane >= lanes || sample !== pattern_word(p, lane, frame_bin[p]))
+        pattern_hit[p][lane] = 1'b0;
 
     frame_bin[p]++;
     if (frame_bin[p] == POINTS) begin
       in_frame[p] = 1'b0;
       frame_seen[p][f] = 1'b1;
       frame_match[p][f] = match[p];
+      frame_pattern[p][f] = pattern_hit[p];
       if (figure_ports[p] && cycle > last_frame_end)
         last_frame_end = cycle;
     end
   endfunction
 
+  // every port low after a core reset until a frame mark opens the ports
+  function automatic void watch_closed();
+    if (closed_from < 0 || cycle < closed_from)
+      return;
+    if (open_from >= 0 && cycle >= open_from && (elem_valid & elem_frame) != '0) begin
+      closed_from = -1;
+      return;
+    end
+    if (elem_valid !== '0 || elem_frame !== '0 || elem_i !== '0 || elem_q !== '0)
+      fail($sformatf("ports drive valid %b frame %b i %h q %h %0d cycles after the core reset acted, before they may open",
+                     elem_valid, elem_frame, elem_i, elem_q, cycle - closed_from));
+  endfunction
+
   always @(negedge clk_core) begin
     if (checks_on) begin
       if ($isunknown(elem_valid) || $isunknown(elem_frame))
         fail($sformatf("unknown element control: valid %b frame %b", elem_valid, elem_frame));
+      watch_closed();
       for (int p = 0; p < PORTS; p++)
         watch_port(p);
       if (first_mark >= 0 && figure_ports != 0 && (elem_valid & figure_ports) == figure_ports)
@@ -682,6 +738,10 @@ module tbf_tb;
     logic [1:0] common;
     bit any_present;
     logic [1:0] shown_bank;
+    int lane;
+    bit port_pattern;
+    logic [PORTS-1:0] pattern_ports;
+    logic [PORTS-1:0] steered_ports;
 
     shown_bank = 2'b00;
     if (frame_latency < 0) begin
@@ -700,6 +760,8 @@ module tbf_tb;
         banks[config_control[i][8]] = 1'b1;
       common = banks;
       any_present = 1'b0;
+      pattern_ports = '0;
+      steered_ports = '0;
       for (int p = 0; p < PORTS; p++) begin
         may_on = 1'b0;
         must_on = 1'b1;
@@ -719,24 +781,42 @@ module tbf_tb;
             continue;
           matched = 1'b0;
           port_banks = '0;
+          port_pattern = 1'b0;
           for (int i = low; i <= high; i++)
-            if (config_control[i][p])
-              for (int bank = 0; bank < 2; bank++)
-                if (banks[bank] && frame_match[p][f][bank * MODEL_LANES + int'(config_map[i][4 * p +: 4])]) begin
+            if (config_control[i][p]) begin
+              lane = int'(config_map[i][4 * p +: 4]);
+              if (config_control[i][LINK_TEST]) begin
+                if (frame_pattern[p][f][lane]) begin
                   matched = 1'b1;
-                  port_banks[bank] = 1'b1;
+                  port_pattern = 1'b1;
                 end
+              end else begin
+                for (int bank = 0; bank < 2; bank++)
+                  if (banks[bank] && frame_match[p][f][bank * MODEL_LANES + lane]) begin
+                    matched = 1'b1;
+                    port_banks[bank] = 1'b1;
+                  end
+              end
+            end
           if (!matched) begin
-            fail($sformatf("frame %0d at port %0d matches no allowed lane and bank (banks %b, lane matches %b)", f, p,
-                           banks, frame_match[p][f]));
+            fail($sformatf("frame %0d at port %0d matches no allowed lane and bank (banks %b, lane matches %b, pattern %b)",
+                           f, p, banks, frame_match[p][f], frame_pattern[p][f]));
+            continue;
+          end
+          if (port_pattern) begin
+            pattern_ports[p] = 1'b1;
             continue;
           end
+          steered_ports[p] = 1'b1;
           any_present = 1'b1;
           common &= port_banks;
         end else if (must_on && !in_window(EXCUSED, at)) begin
           fail($sformatf("frame %0d (strobe at cycle %0d) missing at port %0d", f, strobe_cycle[f], p));
         end
       end
+      if (pattern_ports != 0 && steered_ports != 0)
+        fail($sformatf("frame %0d is a pattern frame at ports %b and steered at ports %b", f, pattern_ports,
+                       steered_ports));
       if (any_present && common == 2'b00)
         fail($sformatf("frame %0d is steered from different banks at different ports", f));
       if (any_present && common != 2'b11 && common != 2'b00 && common != shown_bank) begin
@@ -1142,15 +1222,15 @@ module tbf_tb;
     snapshot_sweep();
   endtask
 
-  // replays frames 0 and 1 of the case, since frame 0 starts from a zero old half like the first frame after any
+  // replays the first frames of the case, since frame 0 starts from a zero old half like the first frame after any
   // core reset
-  task automatic restart_carrier();
+  task automatic restart_carrier(input int frames);
     for (int p = 0; p < PORTS; p++) begin
       in_frame[p] = 1'b0;
       for (int f = 0; f < MAX_FRAMES; f++)
         frame_seen[p][f] = 1'b0;
     end
-    carrier_end = int'(meta[18][30:0]);
+    carrier_end = int'(meta[16 + frames][30:0]);
     start_carrier();
   endtask
 
@@ -1176,7 +1256,7 @@ module tbf_tb;
         #20.7;
         core_reset_pulse(4.0);
         wait_core(SWEEP_RESTART + step);
-        restart_carrier();
+        restart_carrier(2);
       end
     join
     write_control(32'h1FF);
@@ -1372,6 +1452,208 @@ module tbf_tb;
     check_frames(cycle);
   endtask
 
+  // Port 5 stays disabled. Port 6 is enabled by the same CONTROL writes that set the link test and disabled by
+  // those that clear it, so the frame at which port 6 changes is the first frame whose boundary took the snapshot.
+  localparam int LATENCY = 528;
+  localparam int DISABLED_PORT = 5;
+  localparam int TOGGLED_PORT = 6;
+  localparam logic [7:0] LINK_ENABLES = 8'h9F;
+  localparam int LINK_STEPS = 6;
+  localparam int REPLAY_FRAMES = 8;
+
+  int link_lead [LINK_STEPS] = '{72, 56, 40, 28, 16, 4};
+  int link_frame [LINK_STEPS];
+  int link_write [LINK_STEPS];
+  int link_taken [LINK_STEPS];
+
+  // lane 3 on three ports, then lanes 1 and 4 on two each, and no port on its own lane
+  function automatic logic [31:0] link_map(input bit second);
+    int first_lanes [PORTS];
+    int second_lanes [PORTS];
+    logic [31:0] value;
+
+    first_lanes = '{3, 3, lanes - 1, 0, 3, 1, 5, 2};
+    second_lanes = '{5, 4, 4, 1, 2, 0, 3, 1};
+    value = '0;
+    for (int p = 0; p < PORTS; p++)
+      value[4 * p +: 4] = 4'(second ? second_lanes[p] : first_lanes[p]);
+    return value;
+  endfunction
+
+  // 1 for a pattern frame, 0 for a steered frame, -1 for none
+  function automatic int frame_kind(input int p, input int f);
+    if (!frame_seen[p][f])
+      return -1;
+    if (frame_pattern[p][f] != '0)
+      return 1;
+    if (frame_match[p][f] != '0)
+      return 0;
+    return -1;
+  endfunction
+
+  task automatic link_step(input int step, input int frame);
+    bit on;
+
+    on = step % 2 == 0;
+    wait_until(frame_out(frame) - CROSSBAR_CYCLES - link_lead[step]);
+    write_control({22'h0, on, 1'b1, LINK_ENABLES | (on ? 8'h40 : 8'h00)});
+    link_frame[step] = frame;
+    link_write[step] = int'(frame_out(frame) - CROSSBAR_CYCLES - apb_done_cycle);
+  endtask
+
+  function automatic void judge_link_step(input int step);
+    int frame;
+    int taken;
+    int kind;
+    bit on;
+    bit shown;
+
+    frame = link_frame[step];
+    on = step % 2 == 0;
+    taken = -1;
+    for (int f = frame; f <= frame + 1; f++)
+      if (taken < 0 && frame_seen[TOGGLED_PORT][f] == on)
+        taken = f;
+    link_taken[step] = taken;
+    if (taken < 0) begin
+      fail($sformatf("link step %0d: port %0d unchanged at frames %0d and %0d", step, TOGGLED_PORT, frame, frame + 1));
+      return;
+    end
+    for (int f = frame - 1; f <= frame + 1; f++) begin
+      shown = f >= taken ? on : !on;
+      kind = shown ? 1 : 0;
+      if (frame_seen[TOGGLED_PORT][f] != shown)
+        fail($sformatf("link step %0d: port %0d %s frame %0d after changing at frame %0d", step, TOGGLED_PORT,
+                       shown ? "misses" : "shows", f, taken));
+      for (int p = 0; p < PORTS; p++)
+        if (frame_seen[p][f] && frame_kind(p, f) != kind)
+          fail($sformatf("link step %0d: frame %0d at port %0d is %s, but the snapshot %s it took force at frame %0d",
+                         step, f, p, kind ? "not a pattern frame" : "not steered", on ? "setting" : "clearing",
+                         taken));
+    end
+  endfunction
+
+  task automatic run_link_test();
+    int first;
+    int last;
+    logic [1:0] taken_late;
+    string action;
+    string kind;
+
+    start_resets();
+    read_identity();
+
+    // bits 9 to 0 are kept, bit 9 reads back and resets to 0
+    expect_read(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after reset");
+    write_control(32'hFFFF_FE00);
+    expect_read(ADDR_CONTROL, 32'h200, 32'hFFFF_FFFF, "CONTROL with bits 31 to 9 written");
+    write_control(32'hFFFF_FDFF);
+    expect_read(ADDR_CONTROL, 32'h1FF, 32'hFFFF_FFFF, "CONTROL with bit 9 clear");
+    write_control(32'h0);
+    bring_up(LINK_ENABLES, link_map(1'b0));
+    expect_read(ADDR_CONTROL, {23'h0, 1'b1, LINK_ENABLES}, 32'hFFFF_FFFF, "CONTROL after bring-up");
+
+    start_carrier();
+    wait_latency();
+    if (frame_latency != LATENCY)
+      fail($sformatf("frames leave after %0d cycles, not %0d", frame_latency, LATENCY));
+    first = next_frame(100);
+    last = first + 2 * LINK_STEPS;
+    if (last + 9 >= frame_count) begin
+      fail($sformatf("case %s is too short for the link test steps", case_name));
+      finish_run();
+    end
+
+    // set and cleared across boundaries, with a map change while it is set
+    for (int step = 0; step < LINK_STEPS; step++) begin
+      link_step(step, first + 1 + 2 * step);
+      if (step == LINK_STEPS - 2) begin
+        wait_until(frame_out(first + 2 + 2 * step) - 100);
+        write_map(link_map(1'b1));
+      end
+    end
+    expect_read(ADDR_CONTROL, {23'h0, 1'b1, LINK_ENABLES}, 32'hFFFF_FFFF, "CONTROL after the steps");
+
+    // APB reset in mid-traffic with the link test set, and a read in the first cycle after it
+    wait_until(frame_out(last) + 100);
+    write_control({22'h0, 2'b11, LINK_ENABLES});
+    wait_until(frame_out(last + 2) - 117);
+    apb_reset_pulse(23.3);
+    @(posedge clk_apb);
+    expect_read(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL in the first cycle after the apb reset");
+    if (apb_waits < 1)
+      fail("CONTROL read in the first cycle after the apb reset did not wait for the synchronized reset");
+
+    // steered again, from bank 1
+    wait_until(frame_out(last + 4) + 10);
+    write_control(32'h100);
+    write_map(link_map(1'b0));
+    wait_until(frame_out(last + 6) + 10);
+    write_control({23'h0, 1'b1, LINK_ENABLES});
+
+    wait_frames_out();
+    check_counters();
+    check_frames(cycle);
+    taken_late = '0;
+    for (int step = 0; step < LINK_STEPS; step++) begin
+      judge_link_step(step);
+      action = step % 2 == 0 ? "set" : "cleared";
+      kind = step % 2 == 0 ? "pattern" : "steered";
+      $display("link test %s %0d cycles before the boundary of frame %0d, first %s frame %0d", action,
+               link_write[step], link_frame[step], kind, link_taken[step]);
+      if (link_taken[step] >= 0)
+        taken_late[link_taken[step] - link_frame[step]] = 1'b1;
+    end
+    if (taken_late != 2'b11)
+      fail("the steps never place the snapshot on both sides of a boundary");
+    for (int p = 0; p < PORTS; p++)
+      for (int f = first; f <= last + 1; f++)
+        if (frame_seen[p][f] && frame_seen[p][f - 1] && frame_mark[p][f] - frame_mark[p][f - 1] != POINTS)
+          fail($sformatf("port %0d: frames %0d and %0d marked %0d cycles apart", p, f - 1, f,
+                         frame_mark[p][f] - frame_mark[p][f - 1]));
+    for (int f = 0; f < frame_count; f++)
+      if (frame_seen[DISABLED_PORT][f])
+        fail($sformatf("frame %0d reached the disabled port %0d", f, DISABLED_PORT));
+
+    // core reset in mid-traffic with the link test set: the snapshot is sent again and carries it
+    write_control({22'h0, 2'b11, LINK_ENABLES | 8'h40});
+    restart_carrier(REPLAY_FRAMES);
+    wait_until(frame_out(2) + 100);
+    core_reset_pulse(4.0);
+    @(posedge clk_apb);
+    expect_read(ADDR_CONTROL, control_shadow, 32'hFFFF_FFFF, "CONTROL in the first cycle after the core reset");
+    if (apb_waits != 0)
+      fail($sformatf("CONTROL read after the core reset took %0d wait cycles", apb_waits));
+    wait_until(frame_out(REPLAY_FRAMES - 1) + POINTS + 4);
+    judge_replay("core reset with the link test");
+
+    // A pulse shorter than a clk_core period gives two cycles of synchronized reset, fewer than the unreset valid
+    // stages ahead of the crossbar hold, so stale lane valids reach it after the release.
+    write_map(spread_map(0, 1));
+    restart_carrier(REPLAY_FRAMES);
+    wait_until(frame_out(2) + 100);
+    @(posedge clk_core);
+    #(0.2 * period_ns);
+    core_reset_pulse(0.4 * period_ns);
+    wait_until(frame_out(REPLAY_FRAMES - 1) + POINTS + 4);
+    judge_replay("short core reset with the link test");
+  endtask
+
+  // frames 3 and 4 are lost to a core reset 100 cycles into frame 2, and frame 5 is the first after it
+  function automatic void judge_replay(input string what);
+    int lane;
+    bit shown;
+
+    for (int f = 0; f < REPLAY_FRAMES; f++)
+      for (int p = 0; p < PORTS; p++) begin
+        shown = control_shadow[p] && (f < 2 || f >= 5);
+        lane = int'(map_shadow[4 * p +: 4]);
+        if (frame_seen[p][f] != shown)
+          fail($sformatf("%s: port %0d %s replayed frame %0d", what, p, shown ? "misses" : "shows", f));
+        else if (shown && !frame_pattern[p][f][lane])
+          fail($sformatf("%s: replayed frame %0d at port %0d is not the pattern of lane %0d", what, f, p, lane));
+      end
+  endfunction
 
   // figures of the sustained window
   task automatic report_figures();
@@ -1432,6 +1714,10 @@ module tbf_tb;
 
     case (test_name)
       "workload", "swap", "apb_reset", "slope_abort", "remap", "apb_errors", "resets": load_vectors("nominal");
+      "link_test": begin
+        load_vectors("nominal");
+        load_pattern();
+      end
       "phases": load_vectors("phases");
       "core_reset": load_vectors("core_reset");
       "framing": load_vectors("framing");
@@ -1453,6 +1739,7 @@ module tbf_tb;
       "framing", "gap": run_framing();
       "remap": run_remap();
       "apb_errors": run_apb_errors();
+      "link_test": run_link_test();
       default: ;
     endcase
     finish_run();
diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index 1864749..ddc9326 100755
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -327,9 +327,25 @@ def write_case(name, directory):
     return result
 
 
+# link test pattern, port 0 to 7, lane 0 to 9, bin 0 to 255
+PATTERN_FOLDER = "link_test"
+
+
+def write_pattern(directory):
+    directory.mkdir(parents=True, exist_ok=True)
+    write_lines(directory / "pattern.hex",
+                [f"{((re & 0xfff) << 12) | (im & 0xfff):06x}"
+                 for port in range(model.PORTS) for lane in range(LANES)
+                 for re, im in model.link_test_frame(port, lane)])
+
+
 def main():
-    names = sys.argv[1:] or list(CASES)
+    names = sys.argv[1:] or list(CASES) + [PATTERN_FOLDER]
     for name in names:
+        if name == PATTERN_FOLDER:
+            write_pattern(HERE / name)
+            print(f"{name}: pattern of {model.PORTS} ports and {LANES} lanes")
+            continue
         result = write_case(name, HERE / name)
         unspecified = sum(frame.unspecified for frame in result.frames)
         print(f"{name}: {len(result.frames)} frames ({unspecified} unspecified), "
diff --git a/tests/test_model.py b/tests/test_model.py
index 007c46d..cf96f40 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -351,6 +351,45 @@ def test_carrier_core_reset():
         model.run_carrier(cycles, zero_tables(), lanes=1, core_reset_cycle=reset - 160)
 
 
+# registers and link test
+
+def test_identity_and_control():
+    assert model.ID_VALUE == 0x54424602
+    assert model.control_value(0xFFFF_FFFF) == 0x3FF
+    assert model.control_value(0xFFFF_FC00) == 0
+    assert model.control_value(0x200) == model.CONTROL_LINK_TEST
+
+
+@pytest.mark.parametrize("port, lane", [(0, 0), (0, 9), (3, 7), (5, 1), (7, 9)])
+def test_link_test_frame(port, lane):
+    frame = model.link_test_frame(port, lane)
+    assert len(frame) == model.POINTS
+    for index, (i, q) in enumerate(frame):
+        assert i == index and i >> 8 == 0
+        assert q & 15 == lane
+        assert (q >> 4) & 7 == port
+        assert q >> 7 == 0
+
+
+def test_link_test_frame_range():
+    with pytest.raises(ValueError):
+        model.link_test_frame(8, 0)
+    with pytest.raises(ValueError):
+        model.link_test_frame(0, 10)
+
+
+def test_port_frame_follows_control_and_map():
+    frame = model.Frame(0, False, [], [], [[[(bank, lane)] * 256 for lane in range(10)] for bank in range(2)])
+    map_value = 0x1234_5679
+    assert model.map_lane(map_value, 0) == 9
+    assert model.map_lane(map_value, 7) == 1
+    assert model.port_frame(frame, 1, 0x1FE, map_value, 0) is None
+    assert model.port_frame(frame, 1, 0x1FF, map_value, 2) == [(1, 6)] * 256
+    assert model.port_frame(frame, 0, 0x3FF, map_value, 2) == model.link_test_frame(2, 6)
+    assert model.port_frame(frame, 0, 0x37F, map_value, 7) is None
+    assert model.port_frame(frame, 0, 0x380, map_value, 7)[200] == (200, 113)
+
+
 # committed vectors
 
 def test_cases_are_current(tmp_path, monkeypatch):
@@ -363,3 +402,8 @@ def test_cases_are_current(tmp_path, monkeypatch):
         for path in sorted((tmp_path / name).iterdir()):
             committed = ROOT / "tests" / "cases" / name / path.name
             assert committed.read_bytes() == path.read_bytes(), f"{name}/{path.name}"
+
+    name = generate.PATTERN_FOLDER
+    generate.write_pattern(tmp_path / name)
+    committed = ROOT / "tests" / "cases" / name / "pattern.hex"
+    assert committed.read_bytes() == (tmp_path / name / "pattern.hex").read_bytes()
