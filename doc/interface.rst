alresford-tbf interface
=======================

The block has three interfaces: the carrier from the modem on ``clk_core``, eight element ports on ``clk_core``, and an
APB4 slave on ``clk_apb``, which is asynchronous to ``clk_core``. This document gives what can be seen at the ports
and registers, including the outcome wherever two requests meet on one address or resource. The arithmetic, the
framing rules and the latency budget are in the *alresford-tbf specification*.


Ports
-----

Every output is driven straight from a flop. Input and output delays are given against the clock named, as the
largest external delay (the smallest is 0).

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 30 10

   * - Port
     - Dir
     - Width
     - Clock
     - Timing budget
     - Edge
   * - ``clk_core``
     - in
     - 1
     -
     - 1.0 ns, 0.833 ns in release 2.0 (func), 10 ns (shift)
     - south
   * - ``rst_core_n``
     - in
     - 1
     - none
     - asynchronous, one core period to its synchronizer, pulse width under *Resets*
     - south
   * - ``clk_apb``
     - in
     - 1
     -
     - 5.0 ns (func), 10 ns (shift)
     - south
   * - ``rst_apb_n``
     - in
     - 1
     - none
     - asynchronous, one core period to its synchronizer, pulse width under *Resets*
     - south
   * - ``carrier_valid``
     - in
     - 1
     - ``clk_core``
     - input 400 ps
     - west
   * - ``carrier_frame``
     - in
     - 1
     - ``clk_core``
     - input 400 ps
     - west
   * - ``carrier_i``
     - in
     - 12
     - ``clk_core``
     - input 400 ps
     - west
   * - ``carrier_q``
     - in
     - 12
     - ``clk_core``
     - input 400 ps
     - west
   * - ``elem_valid``
     - out
     - 8
     - ``clk_core``
     - output 500 ps
     - east, below the keep-out
   * - ``elem_frame``
     - out
     - 8
     - ``clk_core``
     - output 500 ps
     - east, below the keep-out
   * - ``elem_i``
     - out
     - 96
     - ``clk_core``
     - output 500 ps
     - east, below the keep-out
   * - ``elem_q``
     - out
     - 96
     - ``clk_core``
     - output 500 ps
     - east, below the keep-out
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``clk_apb``
     - input 2.0 ns
     - south
   * - ``apb_paddr``
     - in
     - 12
     - ``clk_apb``
     - input 2.0 ns
     - south
   * - ``apb_pprot``
     - in
     - 3
     - ``clk_apb``
     - input 2.0 ns
     - south
   * - ``apb_pstrb``
     - in
     - 4
     - ``clk_apb``
     - input 2.0 ns
     - south
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - input 2.0 ns
     - south
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - output 2.5 ns
     - south
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``clk_apb``
     - output 2.5 ns
     - south
   * - ``scan_mode``
     - in
     - 1
     - none
     - static: 0 in func, 1 in shift
     - south
   * - ``scan_en``
     - in
     - 1
     - none
     - static: 0 in func, 1 in shift
     - south
   * - ``scan_in``
     - in
     - 16
     - bits 14 to 0 ``clk_core``, bit 15 ``clk_apb``
     - input 2.0 ns (shift), 200 ps (func)
     - south
   * - ``scan_out``
     - out
     - 16
     - bits 14 to 0 ``clk_core``, bit 15 ``clk_apb``
     - output 2.0 ns (shift), 200 ps (func)
     - south

Element port p uses ``elem_valid[p]``, ``elem_frame[p]``, and bits 12p+11 to 12p of ``elem_i`` and ``elem_q``. The
chip's supplies reach the block on its M9 straps (VDD and VSS).


Carrier
-------

The modem sends one carrier as 12-bit two's complement I/Q samples at half the rate of ``clk_core``, one sample in
every second cycle. A cycle with ``carrier_valid`` high presents a sample. ``carrier_frame`` is asserted with the
first new sample of each frame, every 128 samples, and is read only when ``carrier_valid`` is high. The first strobe
after a core reset starts framing, and every 256 cycles after it the next strobe is expected.

The rules that turn the stream into frames are the *Framing* rules of the specification. Their outcome at the ports
is as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Event
     - Counted in
     - Outcome at the element ports
   * - Sample in the cycle after an accepted sample
     - ERRORS rate errors
     - sample and its strobe are dropped, the frames go on
   * - Strobe while the region holds fewer than 128 samples
     - ERRORS cadence errors
     - a new region and frame start, unless the strobe comes too early (below); the short region's unwritten slots read
       as zero
   * - 129th sample without a strobe
     - ERRORS missing strobes
     - no frame for that region, so the ports show a gap of one frame
   * - Strobe less than 256 cycles after the strobe of the last frame started
     - FRAMES dropped
     - the frame is dropped, its samples still serve the next frame's old half
   * - Samples before the first strobe after a core reset
     - ERRORS rate errors among them
     - discarded
   * - A pair completed too late for its read (specification, *Framing*, rule 10)
     - none
     - the frame leaves on time, with unspecified content

Every frame that is read leaves at every enabled port at the same latency. Nothing in the carrier stream can make a
frame late, stall the pipeline or leave a control output unknown.


Element ports
-------------

An enabled port shows each frame as 256 consecutive cycles with ``elem_valid`` high, bins in natural order 0 to 255.
``elem_frame`` is high with bin 0 alone. ``elem_i`` and ``elem_q`` carry the rotator output of lane ``map[p]`` for
that bin. In every cycle without a valid bin, and on a disabled port, ``elem_valid``, ``elem_frame``, ``elem_i`` and
``elem_q`` are all low. At the nominal cadence the frames follow each other without a gap, so each enabled port is
valid in every cycle and its frame marks are exactly 256 cycles apart.

The latency from the strobe at the carrier pins to bin 0 at the element pins is 528 cycles, below the required 560,
and is the same on every port and for every map. The specification derives it in its *Latency* section. A frame
appears on all enabled ports in the same cycles.

The map and the port enables change only at a frame boundary, in the cycle in which bin 0 is presented to the
crossbar, so every port sees whole frames from one lane. One lane can feed several ports.

Link test pattern
~~~~~~~~~~~~~~~~~

CONTROL bit 9 puts a known pattern on the element ports, for bringing up the serializer links to the subarrays. The
bit is part of the configuration snapshot with the port enables and the map, and takes force at the same frame
boundary as they do, for every port at once. While the configuration in force has it set, each enabled port p sends
a pattern frame in place of its steered frame, in the same cycles and with the same ``elem_valid`` and
``elem_frame``. Bin k of a pattern frame (k = 0 to 255, counted from the frame mark) carries the values below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Value in bin k of port p
   * - ``elem_i``
     - k, with bits 11 to 8 zero
   * - ``elem_q``
     - 16 p + ``map[p]``, where ``map[p]`` is the lane of port p in the map in force, so bits 3 to 0 give the lane,
       bits 6 to 4 the port and bits 11 to 7 are zero

A disabled port stays low, as in normal operation. A frame is either a pattern frame or a steered frame, never a mix.
The first pattern frame is the first frame that takes the snapshot carrying the bit at its boundary, and the first
steered frame after the test is the first that takes a snapshot with the bit clear. Everything ahead of the crossbar
(input buffer, FFT, weights, bank swap, counters and status) runs on unchanged during the test, so the latency, the
cadence and the frame counts are those of normal operation, and a bank swap or a map change made during the test
shows in the steered frames after it.


APB
---

The slave has one fixed timing. It takes a transfer on ``apb_psel`` alone, in the setup cycle, and reads
``apb_paddr[11:2]``, ``apb_pwrite``, ``apb_pstrb`` and ``apb_pwdata`` in that cycle. ``apb_pready`` comes from a flop
and rises in the next cycle, the first access cycle, for every local register and for every access that the slave
refuses itself (a partial write strobe, an offset not listed, a SLOPE access while STATUS bit 2 reads 1).
``apb_penable``, ``apb_pprot`` and ``apb_paddr[1:0]`` are not read. ``apb_pslverr`` is valid only in the cycle with
``apb_pready`` high. ``apb_prdata`` holds the read data in that cycle of a read without an error, and is 0 in every
other cycle.

For a master this means:

* Every cycle with ``apb_psel`` high and ``apb_pready`` low starts a transfer, unless a SLOPE access is waiting. A
  master must raise ``apb_psel`` only for a transfer, and must drop it or begin the next setup cycle in the cycle
  after ``apb_pready`` is high, as APB4 requires. A master that kept ``apb_psel`` high longer would repeat the access.
* A local register write takes effect at the end of the setup cycle, so it happens even if ``apb_penable`` never
  follows.
* A SLOPE access reads the address and data again when its request goes to the core, so they must stay stable until
  ``apb_pready``, as APB4 requires.
* A transfer whose setup cycle falls inside the APB domain's reset is taken in the first cycle after the synchronized
  reset is released, and ``apb_pready`` rises in the next cycle.

The rules of the register space are:

* ``apb_paddr`` is a byte address, and bits 1 and 0 are ignored.
* A write with ``apb_pstrb`` other than 4'hF ends with an error and has no effect, at every offset. ``apb_pstrb`` is
  not checked on a read.
* Registers local to the APB domain end the transfer in the first access cycle (no wait state).
* A SLOPE access holds ``apb_pready`` low until the core answers. Once a fresh snapshot has been acknowledged, a read
  or a write waits 6 cycles at every core period from 0.8 to 1.0 ns (7 when it slips behind a group read at a period
  near 1.0 ns), and an access to a lane of ``LANES`` or more waits 5 or 6. Each synchronizer flop that resolves late
  can add a cycle. An access after a CONTROL or MAP write first waits for STATUS bit 3 to clear.
* Any offset not listed below (0x01C and 0x020 to 0x7FC) ends with an error, and a read there returns 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x54424603
   * - 0x004
     - CONFIG
     - RO
     - [3:0] ``LANES``, [7:4] ``PORTS`` (8)
   * - 0x008
     - CONTROL
     - RW
     - [7:0] port enable, [8] requested bank, [9] link test
   * - 0x00C
     - MAP
     - RW
     - lane of port p in [4p+3:4p]
   * - 0x010
     - STATUS
     - RO, bit 4 W1C
     - flags, below
   * - 0x014
     - FRAMES
     - RO
     - [15:0] frames started, [31:16] frames dropped, each modulo 2^16
   * - 0x018
     - ERRORS
     - RO
     - [7:0] cadence errors, [15:8] missing strobes, [23:16] rate errors, each saturating at 255
   * - 0x800 to 0xFFF
     - SLOPE
     - RW
     - [23:10] slope, [9:0] offset

CONTROL and MAP reset to 0, and every bit not listed reads 0. A CONTROL write takes bits 9 to 0 and ignores the rest.
A MAP write with any field of ``LANES`` or more ends with an error and has no effect. A write to ID, CONFIG, FRAMES or
ERRORS ends with an error and has no effect. A STATUS write with a full strobe never ends with an error, and only
bit 4 of its data has an effect. After an APB reset, STATUS bit 3 reads 1 until a fresh snapshot is acknowledged,
and STATUS bits 1 and 0, FRAMES and ERRORS read 0 until the first status from the core arrives.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Name
     - Meaning
   * - 0
     - active bank
     - bank committed at the core's latest group-0 read
   * - 1
     - swap pending
     - the core's requested bank differs from the committed bank
   * - 2
     - core in reset
     - the core's synchronized reset is asserted or was released less than 16 core cycles ago, seen through a
       two-flop synchronizer
   * - 3
     - snapshot pending
     - set by an APB reset, by an accepted CONTROL or MAP write and at each ``clk_apb`` edge at which bit 2 reads 1,
       so a read at the edge after bit 2 rises still shows the value from before, and cleared when the core
       acknowledges a fresh snapshot (specification, *Crossings*)
   * - 4
     - core reset seen
     - set at each ``clk_apb`` edge at which bit 2 reads 1, so a read at the edge after bit 2 rises still shows the
       value from before, cleared by an APB reset and by writing 1 while bit 2 is 0, so a clearing write while bit 2
       reads 1 leaves it set

Bits 0 and 1 and the counters are sent from the core through the status handshake and read from a copy in the APB
domain. From a core reset until the first copy after its release, bits 0 and 1 and the counters keep the copy from
before the reset. At all other times a read returns the core's status of at most 10 ``clk_apb`` periods before the
edge that takes it, at every core period from 0.8 to 1.0 ns, because a copy is taken every 7 periods. A synchronizer
flop that resolves late can add a period (specification, *Crossings*). Each copy is taken in one core cycle, but
FRAMES and ERRORS are read in separate transfers and can come from different copies. Bits 2 to 4 are held in the APB
domain and read as they are.

Each error counter of ERRORS counts up to 255 and then holds 255 until a core reset, so a value of 255 means 255
errors or more. A counter at 254 reads 255 after its next event and stays there through every later one.
The frame counters of FRAMES wrap modulo 2^16. Releases 1.0 and 1.1 let the error counters wrap modulo 256 as well,
and read ID 0x54424601 and 0x54424602.

Slope table access
~~~~~~~~~~~~~~~~~~

A SLOPE address holds {bank, group[3:0], lane[3:0]} in bits 10 to 2, so the entry of lane l in group g of bank b is
at 0x800 + 0x400 b + 0x40 g + 4 l. A write takes ``apb_pwdata[23:0]`` and ignores bits 31 to 24. A read returns
{8'b0, slope, offset}. An entry that was never written reads as an undefined value, so software writes both banks
before it uses them.

A SLOPE access waits until the core has acknowledged a fresh configuration snapshot, one taken after the last
accepted CONTROL or MAP write, the last APB reset and the last time the APB side saw the core in reset, so that the
core checks against the latest requested bank. It ends with an error and no effect in these cases:

* the lane is ``LANES`` or more, for a read or a write;
* a write goes to the committed bank or to the requested bank, which includes every write while a swap is pending;
* STATUS bit 2 reads 1 when the access starts, and the error then comes in the first access cycle;
* STATUS bit 2 rises while the access is outstanding. Such a write may already have been applied, and software
  writes the entry again.

An APB reset abandons a SLOPE access that is still outstanding at the edge at which the synchronized reset asserts,
and that access then gets no ``apb_pready``. A write abandoned in this way may or may not have been applied.

Software loads the bank that is neither active nor requested, and then requests it through CONTROL. The table keeps
its contents through a core reset and an APB reset.


Colliding requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Slope read-modify-write against the group prefetch
     - They share the slope table's single port. The prefetch has priority and the write takes cycles that the prefetch
       leaves free, so frames are never disturbed. The write goes to a bank that is neither committed nor requested,
       so no word that a frame reads ever changes. A slope read and a prefetch read of one word return the same data
       in either order.
   * - Slope write against a pending swap
     - Refused with an error and no effect, because both banks are then committed or requested.
   * - Slope write against a CONTROL write that requests its bank
     - APB orders them. A write that completes before the CONTROL write is in the macro before the core sees the
       request. A write after it waits for the new snapshot and is refused.
   * - Bank request against the group-0 read
     - The read of each frame's group-0 word commits the bank that the core holds at that cycle. A request that arrives
       after it waits one frame. Because the request crosses clocks, the frame that first uses the new bank is
       uncertain by one. Every frame is steered from one bank, and STATUS shows the swap done when bit 1 is 0.
   * - Map or enable change against a frame
     - Applied at the next frame boundary after the core receives the snapshot, uncertain by one frame. A frame in
       progress finishes with the old map. MAP and CONTROL are separate writes, so they can take effect at different
       boundaries, and the order between them is free.
   * - Slope access against a core reset: before
     - The core is seen in reset when the access starts: error, no effect.
   * - Slope access against a core reset: during
     - The access ends with an error when the APB side sees the reset. A write may already have been applied.
   * - Slope access against a core reset: release window
     - An access taken while STATUS bit 2 still reads 1, up to the edge at which it returns to 0 (section *Resets*),
       ends with an error. A later access waits for a fresh snapshot and then completes normally.
   * - STATUS bit 4 clear against a core reset
     - The flag stays set.
   * - Framing errors
     - As listed under *Carrier*. Each error is counted once, and none delays a frame that is read.

Two-port macros
~~~~~~~~~~~~~~~

In the FFT's three delay macros every loop, with the registers around the macro, is exactly as long as its delay L
(128, 64, 32). Both addresses count modulo L, and the read address runs three ahead of the write address (the
loop's write data and read data registers and the macro's read cycle), so a read and a write never share an address
in one cycle.

In the reorder pair each macro holds one frame. The write address of bin k is word k/2 (rounded down), with the write
mask on half k[0], and bin k arrives at position bitrev8(k). The read address runs through the words in natural order,
starting 227 cycles after the frame's first write. A read and a write never meet on one word, and the next frame is
written into the other macro.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - ``rst_core_n`` alone
     - ``rst_apb_n`` alone
   * - Carrier
     - ignored while the core's synchronized reset is asserted; samples before the next strobe are discarded
     - unaffected
   * - Element ports
     - valid, frame and data low from the third rising ``clk_core`` edge after the pin falls, the first at which the
       synchronized reset acts; disabled until a snapshot has arrived and a frame boundary has passed
     - unaffected until the snapshot of the defaults reaches the core, and every port disabled from the next frame
       boundary after that
   * - APB local registers
     - unaffected; STATUS bit 2 reads 1 and bit 4 is set; the counters read 0 once the core's copy has been sent
     - back to their defaults (every port disabled, bank request 0, link test off, map 0); ``apb_pready`` low while the synchronized
       reset is asserted
   * - SLOPE accesses
     - error, as listed under *Slope table access*
     - an access still outstanding when the synchronized reset asserts is abandoned, and a write may or may not
       have been applied

Each domain's synchronized reset is asserted at the second rising edge of its clock after its pin falls and released
at the fourth rising edge after the pin rises. A pulse of any width that clears the synchronizer's two asynchronous
flops is a complete reset of its domain, because it gives at least two cycles of synchronized reset, and because the
core holds its in-reset flag 16 core cycles past its release, so that the APB side sees every core reset. Neither
pin therefore has a minimum width in clock cycles. The only limit is the minimum clear pulse width of the
synchronizer's flops. The testbench pulses ``rst_core_n`` for 4 core cycles in mid-traffic and during a SLOPE write.

STATUS bit 2 rises at the second rising ``clk_apb`` edge after the core's in-reset flag, which rises at the third
rising ``clk_core`` edge after ``rst_core_n`` falls. It returns to 0 at the fifth or sixth rising ``clk_apb`` edge
after ``rst_core_n`` rises, at every core period from 0.8 to 1.0 ns, and one edge later when a synchronizer flop
resolves late or the pin rises within the first flop's recovery window. A transfer taken at that edge still reads
bit 2 as 1. The specification derives these edges in its *Clocks, resets and scan* section.

A frame's bank is committed 10 cycles before its bin 0 enters the crossbar. After a core reset the ports are
therefore enabled only at the first frame boundary whose cycle starts 16 or more core cycles after the rising
``clk_core`` edge at which the core takes the first snapshot, so the first frame shown is always steered from the
bank in that snapshot.

The outcome of a transfer in the first cycle after each reset ends is:

* ``rst_apb_n``: a transfer whose setup cycle is the first cycle after the pin rises waits with ``apb_pready`` low
  until the synchronized reset is released, and then completes normally against the default registers. A transfer
  whose setup cycle follows the release completes normally, with no wait state for a local register.
* ``rst_core_n``, APB side: a SLOPE access in the first ``clk_apb`` cycle after the pin rises ends with an error. A
  SLOPE access that starts in the first cycle after STATUS bit 2 returns to 0 waits for a fresh snapshot and then
  completes normally. Local registers answer normally throughout.
* ``rst_core_n``, carrier: transfers sampled at the first to fourth rising ``clk_core`` edges after the pin rises are
  ignored, and from the fifth edge on every transfer is taken. A strobe taken at the fifth edge opens a region and
  starts a frame with a zero old half, like any first strobe after reset. The reference model and the test vectors
  keep the first strobe after a core reset at least 8 cycles after the pin rises.

The edges above are exact when the pin changes away from a rising edge of its clock, as the testbench drives it. A
pin that rises within the first flop's recovery window is seen one edge later.
