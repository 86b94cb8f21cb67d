diff --git a/rtl/tbf.sv b/rtl/tbf.sv
index b676691..2f3914c 100644
--- a/rtl/tbf.sv
+++ b/rtl/tbf.sv
@@ -37,6 +37,8 @@ module tbf #(
 
   logic                        core_rst_n;
   logic                        apb_rst_n;
+  logic                        apb_rst_next_n;
+  logic                        unused_core_rst_next_n;
 
   logic                        smp_valid;
   logic                        smp_first;
@@ -130,14 +132,16 @@ module tbf #(
     .clk         (clk_core),
     .rst_async_n (rst_core_n),
     .scan_mode   (scan_mode),
-    .rst_n       (core_rst_n)
+    .rst_n       (core_rst_n),
+    .rst_next_n  (unused_core_rst_next_n)
   );
 
   tbf_reset_sync u_reset_apb (
     .clk         (clk_apb),
     .rst_async_n (rst_apb_n),
     .scan_mode   (scan_mode),
-    .rst_n       (apb_rst_n)
+    .rst_n       (apb_rst_n),
+    .rst_next_n  (apb_rst_next_n)
   );
 
   // sample path
@@ -275,6 +279,7 @@ module tbf #(
   tbf_apb u_apb (
     .clk              (clk_apb),
     .rst_n            (apb_rst_n),
+    .rst_next_n       (apb_rst_next_n),
     .psel             (apb_psel),
     .pwrite           (apb_pwrite),
     .paddr            (apb_paddr[11:2]),
@@ -382,13 +387,15 @@ module tbf #(
     .receive_answer ({access_error, access_rdata})
   );
 
+  // a status copy waits out the in-reset flag, which holds the request low
+  // long enough for the APB side to see it fall before new data go out
   tbf_cdc_handshake #(
     .REQUEST_WIDTH (58),
     .FLUSH_STALE   (1'b1)
   ) u_status_cdc (
     .clk_send       (clk_core),
     .rst_send_n     (core_rst_n),
-    .send_start     (1'b1),
+    .send_start     (!core_in_reset),
     .send_abort     (1'b0),
     .send_data      (core_status),
     .send_ready     (unused_status_ready),
diff --git a/rtl/tbf_apb.sv b/rtl/tbf_apb.sv
index 66cf8c3..061b398 100644
--- a/rtl/tbf_apb.sv
+++ b/rtl/tbf_apb.sv
@@ -1,6 +1,7 @@
 module tbf_apb (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_next_n,
   input  logic        psel,
   input  logic        pwrite,
   input  logic [11:2] paddr,
@@ -30,8 +31,10 @@ module tbf_apb (
   logic slope_wait;
   logic slope_sent;
 
+  // nothing is taken or answered at the edge at which the reset asserts
+  assign start = psel && !pready && !slope_wait && rst_next_n;
+
   // address decode
-  assign start = psel && !pready && !slope_wait;
   assign slope_hit = paddr[11];
   assign local_hit = !paddr[11] && paddr[10:5] == 6'd0;
   assign strobe_error = pwrite && pstrb != 4'hF;
@@ -42,7 +45,7 @@ module tbf_apb (
 
   // slope request: write, bank, group, lane, entry
   assign slope_request = {pwrite, paddr[10:2], pwdata};
-  assign slope_start = slope_wait && !slope_sent && slope_ready && !snapshot_pending && !core_in_reset;
+  assign slope_start = slope_wait && !slope_sent && slope_ready && !snapshot_pending && !core_in_reset && rst_next_n;
 
   // a transfer is taken on psel alone: in its setup phase, or in its access
   // phase when the setup phase fell inside reset. pready then rises in the
@@ -68,7 +71,7 @@ module tbf_apb (
           prdata <= register_data;
         end
       end
-    end else if (slope_wait) begin
+    end else if (slope_wait && rst_next_n) begin
       if (core_in_reset) begin
         pready <= 1'b1;
         pslverr <= 1'b1;
diff --git a/rtl/tbf_cdc_handshake.sv b/rtl/tbf_cdc_handshake.sv
index 554d1eb..c015e3e 100644
--- a/rtl/tbf_cdc_handshake.sv
+++ b/rtl/tbf_cdc_handshake.sv
@@ -131,6 +131,9 @@ module tbf_cdc_handshake #(
     end
   end
 
+  // the sender may change its data only while the receiver sees the request low
+  request_data_held : assert property (@(posedge clk_receive) disable iff (!rst_receive_n) request_sync |-> $stable(request_data));
+
   // answer held by the receiver while acknowledge is high
   if (ANSWERED) begin : answer
     logic [ANSWER_WIDTH-1:0] answer_data;
diff --git a/rtl/tbf_reset_sync.sv b/rtl/tbf_reset_sync.sv
index 4b5ad34..b8432c4 100644
--- a/rtl/tbf_reset_sync.sv
+++ b/rtl/tbf_reset_sync.sv
@@ -2,7 +2,8 @@ module tbf_reset_sync (
   input  logic clk,
   input  logic rst_async_n,
   input  logic scan_mode,
-  output logic rst_n
+  output logic rst_n,
+  output logic rst_next_n
 );
 
   logic [1:0] clear_stage;
@@ -24,4 +25,8 @@ module tbf_reset_sync (
 
   assign rst_n = hold_stage[1] | scan_mode;
 
+  // low in the cycle before rst_n asserts, so that a port can refuse a
+  // transfer that the reset would undo at the next edge
+  assign rst_next_n = hold_stage[0] | scan_mode;
+
 endmodule
diff --git a/rtl/tbf_slope_table.sv b/rtl/tbf_slope_table.sv
index 92ea8d6..5c315c2 100644
--- a/rtl/tbf_slope_table.sv
+++ b/rtl/tbf_slope_table.sv
@@ -27,7 +27,12 @@ module tbf_slope_table #(
   localparam int USED = 24 * LANES;
 
   // committed bank
+  // swap_pending compares against the bank committed at the same edge, so that
+  // the pair never shows a state that the core did not hold
   logic snapshot_seen;
+  logic bank_next;
+
+  assign bank_next = group_read && group_first ? bank_request : active_bank;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -35,10 +40,8 @@ module tbf_slope_table #(
       swap_pending <= 1'b0;
       snapshot_seen <= 1'b0;
     end else begin
-      if (group_read && group_first) begin
-        active_bank <= bank_request;
-      end
-      swap_pending <= bank_request != active_bank;
+      active_bank <= bank_next;
+      swap_pending <= bank_request != bank_next;
       snapshot_seen <= snapshot_seen | snapshot_valid;
     end
   end
diff --git a/tb/README.rst b/tb/README.rst
index 95b9da0..0f060dd 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,10 +7,12 @@ is mapped to, or with the model's link test pattern while CONTROL bit 9 is set.
 register, and the first LANES lanes of the ten in the vectors are used. Each run prints ``BENCH PASS`` as its last
 line when every check passed, and ``BENCH FAIL`` with the reason otherwise.
 
-This is the testbench of release 1.2, whose RTL, model and vectors the repository holds. Release 1.1's sources are
-those with ``eco/error_counters.patch`` taken back, and release 1.0's are release 1.1's with ``eco/link_test.patch``
-taken back, in the copies that ``make release-sources`` writes to ``build/tbf/eco/src/`` and ``build/tbf/src/``.
-``make bench`` builds and runs the testbench on the repository's RTL.
+This is the testbench of releases 3.1 and 4.0, whose RTL, model and vectors the repository holds. Releases 1.2, 2.0
+and 3.0 run the testbench of their own sources, those with ``eco/status_mends.patch`` and
+``eco/macro_clock_gates.patch`` taken back, release 1.1's are those with ``eco/error_counters.patch`` taken back as
+well, and release 1.0's are release 1.1's with ``eco/link_test.patch`` taken back, in the copies that ``make
+release-sources`` writes to ``build/tbf/ungated/src/``, ``build/tbf/eco/src/`` and ``build/tbf/src/``. ``make bench``
+builds and runs the testbench on the repository's RTL.
 
 A frame is matched to its strobe by time: a frame mark belongs to the latest strobe at least 480 cycles earlier,
 and every frame of a run must then show the same latency, at most 560 cycles. A configuration written over APB
@@ -35,18 +37,24 @@ Run              Case         Checks
 ================ ============ ========================================================================================
 ``workload``     nominal      sustained traffic on eight ports over all lanes, counters, the four ``FIGURE`` lines
 ``swap``         nominal      bring-up swap, bank 0 loaded during traffic, requests before, at and after the group 0
-                              read, refused slope writes to the active and requested banks, read-back of both banks
+                              read, refused slope writes to the active and requested banks, read-back of both banks,
+                              then the swap series below
 ``phases``       phases       quarter-wave fold at the phase boundaries on every lane, a map change in mid-run
 ``core_reset``   core_reset   core reset in mid-traffic, slope access in the release window, registers and the sticky
                               flag afterwards (a clear with a partial strobe refused), frames after the reset
 ``apb_reset``    nominal      APB reset in mid-traffic, a write in the first cycle after it, register defaults, ports
-                              disabled and enabled again
+                              disabled and enabled again, then writes that meet the edge at which the synchronized
+                              reset asserts (below), then SLOPE reads and writes abandoned by a pulse within one
+                              ``clk_apb`` period in each cycle of their wait, so that the core's answer meets that
+                              edge, each with a MAP or CONTROL read or write in the first cycle after the pulse that
+                              must get no ``apb_pready`` before the release and then the default or written value
 ``slope_abort``  nominal      4-cycle core reset during a slope write, read-back and a further write, a local
                               register read in the first cycle after a core reset, the cut SLOPE accesses below, an
                               APB reset in the setup cycle of a slope read with the carrier idle and the reads after
                               it, then the short APB resets below
 ``resets``       nominal      APB reset held across a core reset in mid-traffic, ports disabled over the first frame
-                              boundary after it, register defaults, ports enabled again, then the snapshot sweep below
+                              boundary after it, register defaults, ports enabled again, then the snapshot sweep and
+                              the short core resets below
 ``error_counts`` framing,     early, late and missing strobes and a broken valid rate, counters against the model,
                  error_counts then every error counter past 255 and the dropped frames past 2^16 (below)
 ``gap``          gap          frames separated by gaps keep their latency, counters
@@ -202,9 +210,10 @@ at every port. Whether frame 0 leaves is derived from the crossing's timing. The
 starts at the sixth rising ``clk_apb`` edge after ``rst_apb_n`` rises, which is the edge at which the write ends, and
 the run fails if the write ends at another edge. *alresford-tbf specification*, section *Crossings*, has the core take
 the snapshot at a rising ``clk_core`` edge 2T to 3T after that. By *alresford-tbf interface*, section *Resets*, the
-snapshot is valid two cycles after the take and the ports open at a boundary 15 cycles or more after that. Frame 0
-must therefore leave when the take falls 17 cycles or more before its boundary, the cycle in which bin 0 enters the
-crossbar, and must not leave otherwise. The take is counted as the cycle that ends at the taking edge.
+ports open at the first frame boundary whose cycle starts 16 or more core cycles after the rising ``clk_core`` edge at
+which the core takes the snapshot. Frame 0 must therefore leave when the take falls 17 cycles or more before its
+boundary, the cycle in which bin 0 enters the crossbar, and must not leave otherwise. The take is counted as the cycle
+that ends at the taking edge.
 
 The run finds the core edges in that window from the time of the request's edge, and fails on every step whose frame
 0 does not follow the take, and when the count of steps that show frame 0 lies outside the range that the takes give.
@@ -254,6 +263,32 @@ steps move the write by 0 or 2 cycles at most periods (``sweep write at -6 follo
 reset left at its 1 ns time the write lands 89 to 110 cycles after the boundary at 0.833 ns and 118 to 139 at 0.8 ns
 (``frame 0 leaves for no write of the sweep``).
 
+Short core resets
+-----------------
+
+A core reset shorter than a ``clk_core`` period restarts the status handshake a few core cycles after the release,
+while the APB side may still see the request from before the reset. ``resets`` ends with 56 pulses of ``rst_core_n``,
+each 0.4 core periods long and starting 0.05 to 0.55 periods after a rising edge. The carrier repeats the frames of
+``nominal`` without a gap, with every port disabled and bank 1 requested, so the counters are not zero at a pulse.
+Each pulse is placed 900 ns after the last plus 0.7 ns more at each step and then moved to its phase, so the pulses
+move across a status round of 7 ``clk_apb`` periods (35 ns). STATUS bit 4 is cleared before each pulse, and FRAMES,
+ERRORS and STATUS are then read in turn for 40 ``clk_apb`` periods. Each read must be a copy that the core held:
+
+* ERRORS and the dropped-frame count read 0;
+* the started-frame count is that of a copy taken since the reset, counted from the strobes that the core takes from
+  the fifth rising edge after the pin rises, or, for a read taken less than 11 ``clk_apb`` periods after the reset
+  acted, at most the count held before the pulse. A later read must count every frame started up to 11 periods
+  before it;
+* STATUS bits 1 and 0 never read 3, and from the eighth rising ``clk_apb`` edge after the pin rises bit 2 reads 0
+  and bit 4 reads 1.
+
+The simulator takes each copy whole, so a copy taken while its data change cannot show at the pins. The assertion
+``request_data_held`` in ``tbf_cdc_handshake`` stops the run when the sender changes its data while the receiver sees
+the request high. In a copy of the RTL whose status sender starts a new request as soon as it leaves reset, the
+assertion fails in 23 of the 56 steps at 1.0 ns and in 21 at 0.833 ns, and the run stops at the first with::
+
+    %Error: tbf_cdc_handshake.sv:135: Assertion failed in tbf_tb.dut.u_status_cdc.request_data_held: 'assert' failed.
+
 Short APB resets
 ----------------
 
@@ -308,6 +343,57 @@ the write at two, because a write meets the group read both when it reads its wo
 the counter saw a cut read and a cut write at each of the 16 offsets of the capture to the group read. Over the 45
 periods of the sweep under *Running* the run takes the branch 3 to 33 times.
 
+Writes at the reset edge
+------------------------
+
+A transfer set up in the first cycle after ``rst_apb_n`` falls reaches the slave at the edge at which the synchronized
+reset asserts, and must wait for the release. ``apb_reset`` ends with two such writes, which the master holds without
+regard to the reset:
+
+* MAP (0x81283260) with the pin low from 0.32 to 0.50 ns after a rising edge, and
+* CONTROL (0x15A) with the pin low from 0.3 ns after a rising edge to 15.5 ns, across three edges.
+
+``apb_pready`` must stay low until the release at the fourth rising edge after the pin rises and be high in the
+cycle after it, cycle 5 or 8 counted from the edge before the fall, with ``apb_pslverr`` low, and the register must
+read back the value written. A slave that takes the write at the edge at which the reset asserts answers in cycle 2,
+and the reset then clears the register. On such RTL the run fails with::
+
+    BENCH FAIL MAP write set up in cycle 1 after rst_apb_n falls: pready rose in cycle 2, expected low to the release at edge 4 and high in cycle 5
+    BENCH FAIL MAP written in cycle 1 after rst_apb_n falls: read of 0x00c gave 00000000, expected 81283260 (mask ffffffff)
+    BENCH FAIL CONTROL write set up in cycle 1 after rst_apb_n falls: pready rose in cycle 2, expected low to the release at edge 7 and high in cycle 8
+    BENCH FAIL CONTROL written in cycle 1 after rst_apb_n falls: read of 0x008 gave 00000000, expected 0000015a (mask ffffffff)
+
+Swap series
+-----------
+
+Each status copy is taken in one core cycle, so STATUS bit 0 never shows a requested bank while bit 1 still reports
+the swap as pending. A commit leaves a single core cycle in which a copy could show that pair, and a copy is taken once
+in a status round of 7 ``clk_apb`` periods. ``swap`` therefore ends with 100 swaps at the nominal cadence, with every
+port disabled. The carrier repeats frames 0 and 1 of ``nominal`` followed by a few idle cycles, and each swap commits
+at the first frame of a repeat. The repeat lasts the whole count of core cycles just above or just below the shortest
+whole count of rounds that holds two frames, whichever is nearer, so successive commits move against the rounds by
+half a core cycle to a whole one and meet every core cycle of a round in turn. Each request is written once STATUS
+shows the last swap done, 200 cycles before the commit and after the second frame's commit, and STATUS is read back
+to back. A read that shows the requested bank with bit 1 set fails the run, and so does a read that shows another
+state after the swap was shown done.
+
+=========== ============== ============= ========== =====================================
+Core period Status round   Repeat        Reads      Reads failing on the lagging flag
+=========== ============== ============= ========== =====================================
+1.0 ns      35.00 cycles   526 cycles    3,407      7, at swaps 6, 41 and 76
+0.833 ns    41.97 cycles   545 cycles    2,931      5, at swaps 55 and 56
+=========== ============== ============= ========== =====================================
+
+The last column is for a copy of the RTL whose swap-pending flag compares the request with the bank committed before
+the same edge, so that for one cycle after a commit the core holds the new bank with the flag still set. At 1.0 ns
+the first failing line is::
+
+    BENCH FAIL swap 6 to bank 1: STATUS reads 00000013, the new bank with the swap still pending
+
+Over the 45 periods of the sweep under *Running* that copy fails with 2 to 10 reads. With the case's own frames,
+requests 300 to 600 cycles apart found the pair at 1.0 ns but not at 0.833 ns, where ten frames last 61 rounds to
+within 0.1 ns.
+
 Running
 -------
 
@@ -333,10 +419,10 @@ what ``clk_apb`` times in ``clk_apb`` periods:
 * APB resets, the polls, the short APB resets and the excused wait states of a local register after an APB reset
   (10 periods) are in ``clk_apb`` periods;
 * where both clocks meet, the timing allows for both periods: the snapshot sweep (above), the link test steps (under
-  *Link test*), the placing of the cut SLOPE accesses (above), and the core reset in ``slope_abort`` before a STATUS
-  read in the first ``clk_apb`` cycle after it. The in-reset flag rises within three core periods of the fall and
-  crosses at the second rising ``clk_apb`` edge, so that pulse lasts 4 core periods and one ``clk_apb`` period, and
-  STATUS bit 2 reads 1.
+  *Link test*), the placing of the cut SLOPE accesses (above), the repeat of the swap series and the reads after the
+  short core resets (both above), and the core reset in ``slope_abort`` before a STATUS read in the first ``clk_apb``
+  cycle after it. The in-reset flag rises within three core periods of the fall and crosses at the second rising
+  ``clk_apb`` edge, so that pulse lasts 4 core periods and one ``clk_apb`` period, and STATUS bit 2 reads 1.
 
 Three core resets are given in time, 4 ns each: ``error_counts``, the first link test replay and the snapshot sweep.
 They last 4 to 5 cycles between 0.8 and 1.0 ns, within the model's window of 12 cycles from the fall without a
@@ -351,6 +437,12 @@ period, ``resets`` failed at 44 of them (every period but 1.0 ns), ``slope_abort
 reset ... (core in reset expected)``, where the in-reset flag had not yet crossed at the read) and ``link_test`` at
 0.875 and 0.885 ns (``the steps never place the snapshot on both sides of a boundary``).
 
+The writes at the reset edge, the swap series and the short core resets pass at all 45 periods on the head's RTL. The
+RTL of releases 1.0 to 3.0, which ``make release-sources`` writes with ``eco/status_mends.patch`` taken back, takes a
+transfer at the edge at which the APB reset asserts and lets the swap-pending flag lag by a cycle, so ``apb_reset``
+and ``swap`` fail there with the lines above. That RTL has no ``request_data_held`` assertion, and ``resets`` passes.
+On release 1.2's RTL the ten runs other than ``apb_reset`` and ``swap`` pass at 1.0 ns.
+
 Coverage
 --------
 
diff --git a/tb/tbf_tb.sv b/tb/tbf_tb.sv
index da44b78..3c0485a 100644
--- a/tb/tbf_tb.sv
+++ b/tb/tbf_tb.sv
@@ -454,13 +454,16 @@ module tbf_tb;
   localparam int EXCUSED = 2;
   localparam int UNLISTED = 3;
 
+  // each core reset takes three
+  localparam int MAX_WINDOWS = 256;
+
   int window_count = 0;
-  int window_kind [MAX_EVENTS];
-  longint window_from [MAX_EVENTS];
-  longint window_to [MAX_EVENTS];
+  int window_kind [MAX_WINDOWS];
+  longint window_from [MAX_WINDOWS];
+  longint window_to [MAX_WINDOWS];
 
   function automatic int open_window(input int kind, input longint from, input longint to);
-    if (window_count >= MAX_EVENTS) begin
+    if (window_count >= MAX_WINDOWS) begin
       fail("too many windows in one run");
       return 0;
     end
@@ -532,10 +535,17 @@ module tbf_tb;
   longint carrier_start = -1;
   int carrier_index = 0;
   int carrier_end = CARRIER_DEPTH;
+  int carrier_lead = 0;
+  int carrier_frames = 0;
+  int carrier_span = 0;
 
   always @(negedge clk_core) begin
     if (carrier_on && cycle >= carrier_start) begin
       carrier_index = int'(cycle - carrier_start);
+      if (carrier_span > 0 && carrier_index >= carrier_lead) begin
+        carrier_index = (carrier_index - carrier_lead) % carrier_span;
+        carrier_index = carrier_index < carrier_frames * POINTS ? carrier_index + carrier_lead : CARRIER_DEPTH;
+      end
       if (carrier_index < carrier_cycles && carrier_index < carrier_end)
         {carrier_valid, carrier_frame, carrier_i, carrier_q} = carrier_mem[carrier_index][25:0];
       else
@@ -563,6 +573,45 @@ module tbf_tb;
       join_none
   endtask
 
+  // The first frames of the case run again and again, each time after the given count of idle cycles, for as long as
+  // a run needs traffic. Every frame but the first has an old half that the model does not give, so the ports must be
+  // disabled, and the frames are not matched to strobes.
+  task automatic loop_carrier(input int frames, input int idle);
+    carrier_lead = int'(meta[16][30:0]);
+    for (int f = 0; f < frames; f++)
+      if (int'(meta[16 + f][30:0]) != carrier_lead + f * POINTS) begin
+        fail($sformatf("case %s does not strobe every %0d cycles and cannot be looped", case_name, POINTS));
+        finish_run();
+      end
+    carrier_frames = frames;
+    carrier_span = frames * POINTS + idle;
+    carrier_end = CARRIER_DEPTH;
+    start_carrier();
+  endtask
+
+  task automatic stop_carrier();
+    @(negedge clk_core);
+    carrier_span = 0;
+    carrier_end = 0;
+  endtask
+
+  // strobes of the looped carrier presented in cycles from to to
+  function automatic int loop_strobes(input longint from, input longint to);
+    int count;
+    longint strobe;
+
+    count = 0;
+    if (carrier_span <= 0)
+      return 0;
+    for (longint pass = carrier_start + carrier_lead; pass <= to; pass += carrier_span)
+      for (int f = 0; f < carrier_frames; f++) begin
+        strobe = pass + f * POINTS;
+        if (strobe >= from && strobe <= to)
+          count++;
+      end
+    return count;
+  endfunction
+
   // element monitor
   int frame_latency = -1;
   bit frame_seen [PORTS][MAX_FRAMES];
@@ -723,10 +772,14 @@ module tbf_tb;
     if (checks_on && ($isunknown(apb_pready) || $isunknown(apb_pslverr)))
       fail($sformatf("unknown apb control: pready %b pslverr %b", apb_pready, apb_pslverr));
 
-  // read data only in the last cycle of a read without an error
+  // read data only in the last cycle of a read without an error, which for a read that its master dropped at a fall
+  // of rst_apb_n can come in the cycle before the synchronized reset asserts
+  bit read_dropped = 1'b0;
+
   always @(posedge clk_apb)
     if (checks_on && rst_apb_n && apb_prdata !== 32'h0
-        && !(apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && apb_pslverr === 1'b0))
+        && !(apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && apb_pslverr === 1'b0)
+        && !(read_dropped && apb_pready === 1'b1 && apb_pslverr === 1'b0))
       fail($sformatf("apb_prdata is %h outside the last cycle of a read", apb_prdata));
 
   // frame judgement against the configuration history
@@ -1027,6 +1080,77 @@ module tbf_tb;
     check_bank(0, lane_set);
     check_bank(1, '1);
     check_frames(cycle);
+    swap_series();
+  endtask
+
+  // Each status copy is taken in one core cycle, so bit 0 never shows a bank that bit 1 still reports as pending. A
+  // commit leaves one core cycle in which a copy could show that pair, and a copy is taken once in a status round of
+  // 7 clk_apb periods. The carrier repeats two frames and some idle cycles, so that the commits, one at the first
+  // frame of every repeat, move against the rounds by half a core cycle to a whole one each time and meet every core
+  // cycle of a round in turn. Each request is written once STATUS shows the last swap done and after the second
+  // frame's commit. The ports are disabled.
+  localparam int SWAP_TOGGLES = 100;
+  localparam int SWAP_LEAD = 200;
+  localparam int SWAP_READS = 200;
+  localparam int STATUS_ROUND_PERIODS = 7;
+  localparam int COMMIT_AHEAD = 10;
+
+  task automatic swap_series();
+    bit bank;
+    bit done;
+    int reads;
+    int shown;
+    int total;
+    int rounds;
+    int spacing;
+    real round;
+    longint commit;
+
+    if (frame_latency < 0) begin
+      fail("no frame latency for the swap series");
+      return;
+    end
+    round = STATUS_ROUND_PERIODS * APB_PERIOD_NS / core_period_time;
+    rounds = int'($ceil(2 * POINTS / round));
+    spacing = int'($floor(rounds * round)) + (rounds * round - $floor(rounds * round) < 0.5 ? 1 : 0);
+    bank = control_shadow[8];
+    write_control({23'h0, bank, 8'h00});
+    loop_carrier(2, spacing - 2 * POINTS);
+    commit = carrier_start + carrier_lead + frame_latency - CROSSBAR_CYCLES - COMMIT_AHEAD;
+    wait_until(commit - SWAP_LEAD);
+    total = 0;
+    shown = 0;
+    for (int toggle = 0; toggle < SWAP_TOGGLES; toggle++) begin
+      bank = !bank;
+      write_control({23'h0, bank, 8'h00});
+      done = 1'b0;
+      reads = 0;
+      while (!done || cycle < commit + spacing - SWAP_LEAD) begin
+        apb_read(ADDR_STATUS);
+        reads++;
+        if (apb_error) begin
+          fail($sformatf("STATUS read ended with pslverr during swap %0d", toggle));
+        end else if (apb_rdata[1:0] == {1'b1, bank}) begin
+          shown++;
+          fail($sformatf("swap %0d to bank %0d: STATUS reads %h, the new bank with the swap still pending", toggle,
+                         bank, apb_rdata));
+        end else if (apb_rdata[1:0] == {1'b0, bank}) begin
+          done = 1'b1;
+        end else if (done) begin
+          fail($sformatf("swap %0d to bank %0d: STATUS reads %h after it showed the swap done", toggle, bank,
+                         apb_rdata));
+        end
+        if (!done && reads >= SWAP_READS) begin
+          fail($sformatf("swap %0d to bank %0d not shown done in %0d STATUS reads", toggle, bank, SWAP_READS));
+          break;
+        end
+      end
+      total += reads;
+      commit += spacing;
+    end
+    stop_carrier();
+    $display("%0d swaps %0d cycles apart, a status round of %0.2f cycles, %0d STATUS reads, %0d with the new bank and the swap pending",
+             SWAP_TOGGLES, spacing, round, total, shown);
   endtask
 
   task automatic run_phases();
@@ -1129,6 +1253,298 @@ module tbf_tb;
     wait_frames_out();
     check_counters();
     check_frames(cycle);
+
+    // writes set up in the cycle before the synchronized reset asserts, after a pulse within one cycle and after a
+    // pulse across three edges
+    reset_edge_write(ADDR_MAP, 32'h8128_3260, 0.32, 0.18);
+    reset_edge_write(ADDR_CONTROL, 32'h0000_015A, 0.3, 15.2);
+
+    // slope accesses abandoned by pulses within one cycle, across their wait
+    abandoned_slope_sweep(1'b0);
+    write_control(32'h100);
+    abandoned_slope_sweep(1'b1);
+  endtask
+
+  // A transfer set up in the first cycle after rst_apb_n falls meets the slave at the edge at which the synchronized
+  // reset asserts. The slave must not take it there, because the reset would undo it at the next edge. pready stays
+  // low until the release at the fourth edge after the pin rises, and the write is taken at the edge after that.
+  localparam int RELEASE_EDGES = 4;
+
+  task automatic reset_edge_write(input logic [11:0] address, input logic [31:0] data, input real fall_ns,
+                                  input real width_ns);
+    string what;
+    longint fall_edge;
+    longint rise_edge;
+    longint ready_edge;
+    bit error;
+
+    what = address == ADDR_MAP ? "MAP" : "CONTROL";
+    @(posedge clk_apb);
+    #(fall_ns);
+    fall_edge = apb_edges;
+    ready_edge = -1;
+    error = 1'b0;
+    fork
+      begin
+        apb_reset_pulse(width_ns);
+        rise_edge = apb_edges;
+      end
+      begin
+        while (apb_edges < fall_edge + 1)
+          @(negedge clk_apb);
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwrite = 1'b1;
+        apb_paddr = address;
+        apb_pwdata = data;
+        apb_pstrb = 4'hF;
+        apb_pprot = 3'b000;
+        @(negedge clk_apb);
+        apb_penable = 1'b1;
+        while (apb_pready !== 1'b1 && apb_edges - fall_edge < APB_TIMEOUT)
+          @(negedge clk_apb);
+        if (apb_pready === 1'b1) begin
+          ready_edge = apb_edges;
+          error = apb_pslverr;
+        end
+        @(negedge clk_apb);
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        apb_pwrite = 1'b0;
+      end
+    join
+
+    if (ready_edge < 0) begin
+      fail($sformatf("%s write set up in the first cycle after rst_apb_n falls got no pready in %0d cycles", what,
+                     APB_TIMEOUT));
+      return;
+    end
+    if (ready_edge != rise_edge + RELEASE_EDGES + 1)
+      fail($sformatf("%s write set up in cycle 1 after rst_apb_n falls: pready rose in cycle %0d, expected low to the release at edge %0d and high in cycle %0d",
+                     what, ready_edge - fall_edge, rise_edge + RELEASE_EDGES - fall_edge,
+                     rise_edge + RELEASE_EDGES + 1 - fall_edge));
+    if (error !== 1'b0)
+      fail($sformatf("%s write set up in cycle 1 after rst_apb_n falls ended with pslverr", what));
+    if (address == ADDR_MAP)
+      map_shadow = data;
+    else
+      control_shadow = data & 32'h3FF;
+    record_config(cycle);
+    expect_read(address, address == ADDR_MAP ? map_shadow : control_shadow, 32'hFFFF_FFFF,
+                $sformatf("%s written in cycle 1 after rst_apb_n falls", what));
+  endtask
+
+  // A pulse on rst_apb_n within one clk_apb period, in cycle k of a SLOPE access's wait, abandons the access. The
+  // master, reset by the pin, drops psel at the fall and sets up a MAP or CONTROL transfer in the first cycle after the
+  // rise. The same access without a reset waits W cycles, so the core's answer reaches the slave at the edge after
+  // cycle W. The synchronized reset asserts at the edge after cycle k + 1, which is that edge for k = W - 1, and the
+  // slave must not answer the new transfer there. For k = W the answer shows one edge before the reset acts, which
+  // places the answer's edge at the pins in every pass of the sweep.
+  localparam real EARLY_FALL_NS = 0.82;
+  localparam real EARLY_WIDTH_NS = 0.76;
+
+  // after the falling clk_apb edge, at which the master drives the bus
+  localparam real LATE_FALL_NS = 3.1;
+  localparam real LATE_WIDTH_NS = 1.2;
+
+  task automatic abandoned_slope_step(input bit write, input logic [11:0] target, input logic [31:0] value,
+                                      input int offset, input real fall_ns, input real width_ns,
+                                      input logic [11:0] address, input bit second_write, input logic [31:0] data,
+                                      output bit answered);
+    string what;
+    string register_name;
+    string slope_kind;
+    string second_kind;
+    longint setup_edge;
+    longint fall_edge;
+    longint rise_edge;
+    longint early_edge;
+    longint data_edge;
+    longint ready_edge;
+    logic [31:0] answer_data;
+    logic [31:0] read_data;
+    bit answer_error;
+    bit error;
+    bit dropped;
+
+    register_name = address == ADDR_MAP ? "MAP" : "CONTROL";
+    slope_kind = write ? "write" : "read";
+    second_kind = second_write ? "write" : "read";
+    what = $sformatf("%s %s set up in cycle 1 after a pulse in cycle %0d of a slope %s's wait", register_name,
+                     second_kind, offset, slope_kind);
+    @(negedge clk_apb);
+    setup_edge = apb_edges;
+    fall_edge = setup_edge + offset;
+    dropped = 1'b0;
+    early_edge = -1;
+    data_edge = -1;
+    ready_edge = -1;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = target;
+    apb_pwdata = write ? value : 32'h0;
+    apb_pstrb = write ? 4'hF : 4'h0;
+    apb_pprot = 3'b000;
+    fork
+      begin
+        repeat (offset) @(posedge clk_apb);
+        #(fall_ns);
+        dropped = 1'b1;
+        read_dropped = !write;
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        apb_reset_pulse(width_ns);
+        rise_edge = apb_edges;
+      end
+      begin
+        @(negedge clk_apb);
+        if (!dropped)
+          apb_penable = 1'b1;
+        while (apb_edges <= fall_edge) begin
+          if (apb_pready !== 1'b0 && early_edge < 0)
+            early_edge = apb_edges;
+          @(negedge clk_apb);
+        end
+
+        // the reset acts from the next edge, so the answer may still show in this cycle
+        answered = apb_pready === 1'b1;
+        answer_data = apb_prdata;
+        answer_error = apb_pslverr;
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwrite = second_write;
+        apb_paddr = address;
+        apb_pwdata = second_write ? data : 32'h0;
+        apb_pstrb = second_write ? 4'hF : 4'h0;
+        @(negedge clk_apb);
+        read_dropped = 1'b0;
+        apb_penable = 1'b1;
+        while (apb_pready !== 1'b1 && apb_edges - fall_edge < APB_TIMEOUT) begin
+          if (apb_prdata !== 32'h0 && data_edge < 0)
+            data_edge = apb_edges;
+          @(negedge clk_apb);
+        end
+        if (apb_pready === 1'b1) begin
+          ready_edge = apb_edges;
+          read_data = apb_prdata;
+          error = apb_pslverr;
+        end
+        @(negedge clk_apb);
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        apb_pwrite = 1'b0;
+      end
+    join
+
+    if (early_edge >= 0)
+      fail($sformatf("%s: the slope access was answered in cycle %0d of its wait, before the pulse", what,
+                     early_edge - setup_edge));
+    if (answered && (answer_error !== 1'b0 || (!write && answer_data !== value)))
+      fail($sformatf("%s: the answer one edge after the fall carried %h (pslverr %b), expected the slope access's own",
+                     what, answer_data, answer_error));
+    if (ready_edge < 0) begin
+      fail($sformatf("%s got no pready in %0d cycles", what, APB_TIMEOUT));
+      return;
+    end
+    if (ready_edge != rise_edge + RELEASE_EDGES + 1)
+      fail($sformatf("%s: pready rose in cycle %0d, expected low to the release at edge %0d and high in cycle %0d",
+                     what, ready_edge - fall_edge, rise_edge + RELEASE_EDGES - fall_edge,
+                     rise_edge + RELEASE_EDGES + 1 - fall_edge));
+    else if (data_edge >= 0)
+      fail($sformatf("%s: prdata not 0 in cycle %0d without pready", what, data_edge - fall_edge));
+    if (error !== 1'b0)
+      fail($sformatf("%s ended with pslverr", what));
+    if (!second_write) begin
+      if (read_data !== 32'h0)
+        fail($sformatf("%s: read of 0x%03h gave %h, expected the default 00000000", what, address, read_data));
+      return;
+    end
+    if (address == ADDR_MAP)
+      map_shadow = data;
+    else
+      control_shadow = data & 32'h3FF;
+    record_config(cycle);
+    expect_read(address, address == ADDR_MAP ? map_shadow : control_shadow, 32'hFFFF_FFFF, what);
+  endtask
+
+  // The reads go to bank 1, which holds the case's entries. The writes go to bank 0, which is neither committed nor
+  // requested while CONTROL requests bank 1 with the carrier idle, so each step of the writes leaves bank 1 requested.
+  task automatic abandoned_slope_sweep(input bit write);
+    string kind;
+    logic [11:0] target;
+    logic [31:0] value;
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] status_mask;
+    int lane;
+    int waits;
+    int shown;
+    int steps;
+    int failed;
+    bit second_write;
+    bit answered;
+
+    kind = write ? "write" : "read";
+    lane = 8 % lanes;
+    address = write ? ADDR_CONTROL : ADDR_MAP;
+    status = write ? 32'h1 : 32'h0;
+    status_mask = write ? 32'h0F : 32'h0C;
+    target = slope_address(write ? 0 : 1, 2, lane);
+    value = {8'h00, slope_word(write ? 0 : 1, 2, lane)};
+
+    // the wait of the same access without a reset, from a fresh snapshot as in every step
+    poll(ADDR_STATUS, status, status_mask, 40, $sformatf("fresh snapshot before the abandoned slope %ss", kind));
+    if (write)
+      expect_write(target, value, 1'b0, "slope write before the abandoned ones");
+    else
+      expect_read(target, value, 32'hFFFF_FFFF, "slope read before the abandoned ones");
+    waits = apb_waits;
+    if (waits < 2) begin
+      fail($sformatf("a slope %s waits %0d cycles, too few for a pulse ahead of the answer's edge", kind, waits));
+      return;
+    end
+    if (write)
+      value = ~value & 32'h00FF_FFFF;
+
+    shown = 0;
+    steps = 0;
+    for (int offset = 1; offset <= waits; offset++)
+      for (int phase = 0; phase < 2; phase++)
+        for (int second = 0; second < 2; second++) begin
+          second_write = second == 0;
+          if (write)
+            data = 32'h140 + 32'(16 * phase + offset);
+          else
+            data = spread_map(offset + phase, 3);
+          poll(ADDR_STATUS, status, status_mask, 40,
+               $sformatf("fresh snapshot before a slope %s with a pulse in cycle %0d of its wait", kind, offset));
+          failed = errors;
+          abandoned_slope_step(write, target, value, offset, phase == 0 ? EARLY_FALL_NS : LATE_FALL_NS,
+                               phase == 0 ? EARLY_WIDTH_NS : LATE_WIDTH_NS, address, second_write, data, answered);
+          steps++;
+          if (answered && offset == waits)
+            shown++;
+          else if (answered)
+            fail($sformatf("slope %s with a pulse in cycle %0d of its wait was answered one edge after the fall, but it waits %0d cycles without a reset",
+                           kind, offset, waits));
+          else if (offset == waits)
+            fail($sformatf("slope %s with a pulse in cycle %0d of its wait, the last, was not answered one edge after the fall, so the pulses in cycle %0d need not have met the answer's edge",
+                           kind, offset, offset - 1));
+          if (write && (!second_write || errors > failed))
+            write_control(32'h100);
+        end
+    $display("%0d slope %ss abandoned by a pulse in each cycle of a wait of %0d: answered one edge after the fall in %0d of %0d steps with the pulse in cycle %0d%s",
+             steps, kind, waits, shown, steps / waits, waits,
+             shown == steps / waits ? $sformatf(", so the synchronized reset met the answer's edge with the pulse in cycle %0d",
+                                                waits - 1) : "");
+
+    if (write) begin
+      apb_read(target);
+      if (apb_error || (apb_rdata !== value && apb_rdata !== (~value & 32'h00FF_FFFF)))
+        fail($sformatf("slope entry after the abandoned writes reads %h (pslverr %b)", apb_rdata, apb_error));
+    end
   endtask
 
   // While frames flow, the slope table's group read takes one core cycle in every 16 and can hold a SLOPE access back
@@ -1430,6 +1846,115 @@ module tbf_tb;
     for (int group = 0; group < 16; group++)
       slope_write(0, group, 0, ~slope_word(0, group, 0), 1'b0, "bank 0 spoiled for lane 0");
     snapshot_sweep();
+    short_core_resets();
+  endtask
+
+  // Core resets shorter than a clk_core period restart the status handshake a few core cycles after the release,
+  // while the APB side may still see the request from before the reset. The interval between two pulses grows by a
+  // step that is not a whole core period, so the pulses move across a status round of 7 clk_apb periods, and each
+  // falls at its own phase of the core period. The carrier runs so that the counters are not zero at a pulse, with
+  // the ports disabled.
+  localparam int SHORT_CORE_STEPS = 56;
+  localparam real SHORT_CORE_STEP_NS = 0.7;
+  localparam real SHORT_CORE_INTERVAL_NS = 900.0;
+  localparam real SHORT_CORE_WIDTH = 0.4;
+  localparam int SHORT_CORE_READ_PERIODS = 40;
+
+  // A read returns the core's status of at most 10 clk_apb periods before its edge, one more for a late synchronizer
+  // flop, so a read taken that long after the reset acted shows the counts since the reset. A frame counts as started
+  // 7 cycles after its strobe, a strobe counts from the fifth rising edge after the pin rises, and STATUS bit 2 reads
+  // 0 from the eighth.
+  localparam int COPY_AGE_PERIODS = 11;
+  localparam int STARTED_CYCLES = 7;
+  localparam int FIRST_TAKEN_CYCLES = 4;
+  localparam int STROBE_SLACK = 3;
+  localparam int IN_RESET_PERIODS = 8;
+
+  // frames started since the reset that rose in cycle rise, the most and the fewest that a copy of cycle at counts
+  function automatic int started_most(input longint rise, input longint at);
+    return loop_strobes(rise + FIRST_TAKEN_CYCLES - STROBE_SLACK, at - STARTED_CYCLES + STROBE_SLACK);
+  endfunction
+
+  function automatic int started_least(input longint rise, input longint at);
+    return loop_strobes(rise + FIRST_TAKEN_CYCLES + STROBE_SLACK, at - STARTED_CYCLES - STROBE_SLACK);
+  endfunction
+
+  task automatic short_core_resets();
+    logic [11:0] address;
+    longint last_rise;
+    longint rise;
+    longint take;
+    realtime due;
+    realtime rise_time;
+    realtime take_time;
+    realtime fresh_time;
+    real after;
+    int held;
+    int least;
+    int most;
+    int age_cycles;
+    int reads;
+
+    write_control(32'h100);
+    expect_read(ADDR_ERRORS, 32'h0, 32'hFFFF_FFFF, "ERRORS before the short core resets");
+    loop_carrier(frame_count, 0);
+    last_rise = -1;
+    age_cycles = int'($ceil(COPY_AGE_PERIODS * APB_PERIOD_NS / period_ns));
+    due = $realtime;
+    for (int step = 0; step < SHORT_CORE_STEPS; step++) begin
+      expect_write(ADDR_STATUS, 32'h10, 1'b0, "STATUS clear before a short core reset");
+      due += SHORT_CORE_INTERVAL_NS + step * SHORT_CORE_STEP_NS;
+      #(due - $realtime);
+      @(posedge clk_core);
+      #((0.05 + 0.05 * ((step * 3) % 11)) * period_ns);
+      held = last_rise < 0 ? 1 << 16 : started_most(last_rise, cycle);
+      fresh_time = $realtime + CLOSE_EDGES * period_ns + COPY_AGE_PERIODS * APB_PERIOD_NS;
+      core_reset_pulse(SHORT_CORE_WIDTH * period_ns);
+      rise = cycle;
+      rise_time = $realtime;
+
+      // every read is a copy that the core held, and the cleared counts arrive within the copy's age
+      reads = 0;
+      while ($realtime < rise_time + SHORT_CORE_READ_PERIODS * APB_PERIOD_NS) begin
+        case (reads % 3)
+          0: address = ADDR_FRAMES;
+          1: address = ADDR_ERRORS;
+          default: address = ADDR_STATUS;
+        endcase
+        reads++;
+        apb_read(address);
+        take_time = $realtime - 1.5 * APB_PERIOD_NS;
+        take = cycle - longint'($ceil(1.5 * APB_PERIOD_NS / period_ns));
+        after = (take_time - rise_time) / APB_PERIOD_NS;
+        if (apb_error || apb_waits != 0) begin
+          fail($sformatf("short core reset %0d: read of 0x%03h ended with pslverr %b after %0d wait cycles", step,
+                         address, apb_error, apb_waits));
+        end else if (address == ADDR_ERRORS) begin
+          if (apb_rdata !== 32'h0)
+            fail($sformatf("short core reset %0d: ERRORS reads %h, which the core never held", step, apb_rdata));
+        end else if (address == ADDR_STATUS) begin
+          if (apb_rdata[1:0] === 2'b11)
+            fail($sformatf("short core reset %0d: STATUS reads %h, bank 1 active with a swap pending", step,
+                           apb_rdata));
+          if (after > IN_RESET_PERIODS && (apb_rdata[4] !== 1'b1 || apb_rdata[2] !== 1'b0))
+            fail($sformatf("short core reset %0d: STATUS reads %h %0.1f clk_apb periods after the pin rose", step,
+                           apb_rdata, after));
+        end else begin
+          most = started_most(rise, take);
+          least = take_time >= fresh_time ? started_least(rise, take - age_cycles) : 0;
+          if (apb_rdata[31:16] !== 16'h0
+              || !(apb_rdata[15:0] >= least && apb_rdata[15:0] <= most
+                   || take_time < fresh_time && apb_rdata[15:0] <= held))
+            fail($sformatf("short core reset %0d: FRAMES reads %h %0.1f clk_apb periods after the pin rose, with %0d to %0d frames started since the reset%s",
+                           step, apb_rdata, after, least, most,
+                           take_time < fresh_time && last_rise >= 0 ? $sformatf(" or up to %0d before it", held) : ""));
+        end
+      end
+      last_rise = rise;
+    end
+    stop_carrier();
+    $display("%0d core resets of %0.1f core periods, %0.0f ns apart and %0.1f ns more at each step", SHORT_CORE_STEPS,
+             SHORT_CORE_WIDTH, SHORT_CORE_INTERVAL_NS, SHORT_CORE_STEP_NS);
   endtask
 
   // replays the first frames of the case, since frame 0 starts from a zero old half like the first frame after any
