alresford-tbf specification
===========================

alresford-tbf is the transmit beam steerer of the flat-panel satcom terminal chip. It takes one carrier from the
modem, cuts it into 256-sample overlap-save frames, transforms each frame into 256 bins, multiplies every bin by a
complex weight for each element lane and drives eight subarray ports. It runs at 1.0 GHz on ASAP7, or at 1.2 GHz in
releases 2.0 and 4.0, and is hardened flat with seven SRAM macros and, at ten lanes, about 44,100 standard cells after
synthesis.

Each port receives one 256-bin frame every 256 cycles, one bin per cycle, in natural bin order. The weights steer
the beam with a phase that is linear in frequency across each group of 16 bins, so every lane applies its own true
time delay to the wideband carrier. A programmable crossbar maps lanes to ports, so that a failed subarray can be
served by a spare lane. Software reaches the slope tables, the map and the status over APB4 on its own clock.

The ports, registers and the outcome of every collision seen at them are given in *alresford-tbf interface*.


Data flow
---------

Samples enter on the west side and bins leave on the east side. Every unit in the core domain runs free: each register
and delay line advances in every cycle, and the valid and frame tags travel with the data. Each FFT stage delays the
frame mark by its own latency and rebuilds valid as the 256 cycles from it, so the delay lines carry no tags and need no
clean contents after a reset. The bin index exists only inside the reorder, on its ``ahead_*`` tags and in the
crossbar's counter for the link test pattern. Nothing in the pipeline is ever stalled or enabled by valid, so a frame is
always 256 consecutive valid cycles at every point, and a gap between frames only leaves invalid cycles between them.

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 32

   * - Unit
     - Modules
     - Memory
     - Function
   * - Input buffer
     - ``tbf_input_buffer``
     - 256x64 single-port
     - framing, sample packing, FFT read sequence
   * - FFT
     - ``tbf_fft``, ``tbf_fft_stage``, ``tbf_fft_minus_j``, ``tbf_fft_eighth_turn``, ``tbf_fft_twiddle``,
       ``tbf_fft_csa_tree``
     - 128x64, 64x64, 32x46 two-port
     - 256-point radix-2^3 single-path delay feedback
   * - Reorder
     - ``tbf_reorder``
     - two 128x64 two-port
     - bit-reversed to natural order
   * - Broadcast
     - ``tbf_bin_broadcast``
     -
     - registered fan-out of each bin to the lanes
   * - Weight generator
     - ``tbf_weight_gen``, ``tbf_weight_lane``, ``tbf_slope_table``
     - 64x256 single-port
     - phase accumulation and quarter-wave table per lane
   * - Rotators
     - ``tbf_rotator``
     -
     - complex multiply, rounding and saturation per lane
   * - Crossbar
     - ``tbf_crossbar``
     -
     - lane-to-port map and output registers
   * - Control
     - ``tbf_apb``, ``tbf_regs``, ``tbf_cdc_handshake``, ``tbf_core_status``
     -
     - APB4 slave, registers, crossings, core counters and reset flag
   * - Wrappers
     - ``tbf_sram_*``, ``tbf_clock_gate``, ``tbf_macro_clock_gate``, ``tbf_sync``, ``tbf_reset_sync``
     -
     - macros, clock gates, synchronizers


Main sizes
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Value
     - Note
   * - Element lanes (``LANES``)
     - 10
     - 6 to 10 allowed, planned 8, set to 10 after the first synthesis
   * - Element ports (``PORTS``)
     - 8
     - fixed
   * - Carrier sample
     - 12-bit I/Q
     - two's complement, one sample every second cycle
   * - FFT data, bins
     - 16-bit I/Q
     - 17 bits after odd stages
   * - Twiddles
     - 14-bit
     - magnitudes up to 8192 in a table in logic, sign by quadrant
   * - Weight
     - 8-bit I/Q
     - 7 fraction bits
   * - Slope entry
     - 24 bits
     - 14-bit slope, 10-bit offset, 10 entries in a 256-bit word
   * - Element output
     - 12-bit I/Q
     - 192 data bits and 16 marks over eight ports
   * - Standard cells
     - 44,100
     - first synthesis at ``LANES`` = 10 (39,600 at 8), against an estimate of 52,000

.. list-table:: Memories
   :header-rows: 1
   :widths: 28 19 13 20 20

   * - Instance
     - Macro
     - Size (um)
     - Contents
     - Clock pins in releases 3.1 and 4.0
   * - ``u_input_buffer.u_ram``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - sample ring, two samples per word
     - ``clk`` gated by ``ce``
   * - ``u_fft.u_stage1.u_delay``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 128-sample feedback delay
     - ``rclk`` and ``wclk`` not gated
   * - ``u_fft.u_stage2.u_delay``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 64-sample feedback delay
     - ``rclk`` and ``wclk`` not gated
   * - ``u_fft.u_stage3.u_delay``
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 32-sample feedback delay
     - ``rclk`` and ``wclk`` not gated
   * - ``u_reorder.u_ram0``, ``u_reorder.u_ram1``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6 each
     - frame buffers, two bins per word
     - ``wclk`` gated by ``wen``, ``rclk`` gated by ``ren``
   * - ``u_weight_gen.u_slope_table.u_ram``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - two banks of 16 group words
     - ``clk`` gated by ``ce``

The seven macros cover 3,437 um2. Each wrapper holds its macro as ``u_macro``. Every macro input comes from a
register placed beside the macro, and every macro output is registered beside it. The macros have typical-only
Liberty views (218 ps clock to output, 50 ps setup), so every timing figure that involves a macro is an estimate.
The project models each macro itself, because the kit's models are missing or have other ports. A two-port model
returns an unknown word when one edge writes and reads the same address, a single-port model returns an unknown
word after a write, and an unknown enable or address makes a single-port model's whole contents unknown.

The seven macros have 12 clock pins. In releases 1.0 to 3.0 the tree drives every one of them. In releases 3.1 and 4.0
six are gated, each by the access enable that drives its macro's enable pin (*Clocks, resets and scan*). The wrappers
of the input buffer and the slope table hold the gate as ``u_clock_gate``. The reorder's macros take a gated wrapper
of their own, ``tbf_sram_tp_128x64_gated``, with the gates ``u_write_gate`` and ``u_read_gate``, because FFT stage 1
keeps the ungated ``tbf_sram_tp_128x64``.


Units and pipelines
-------------------

Input buffer
~~~~~~~~~~~~

The carrier ports are registered on entry. Two accepted samples are packed into one 64-bit word, the even sample in
bits 23 to 0 and the odd one in bits 55 to 32, so the 256-word macro holds a ring of 512 samples in four regions of
64 words. Access to the single port follows a four-cycle slot schedule that runs free from reset and is never
re-anchored. Slots 1 and 3 read. Slot 0 writes a waiting pair, and so does slot 2, the spare, so a completed pair
waits at most one cycle. The spare write is needed when a region closes with an odd sample count, because its padded
last pair and the first pair of the next region then complete two cycles apart. Each region keeps a count of the
words written since it was opened, and a word beyond that count is read as two zero samples. Each read returns the
next two samples of the frame, and the odd sample is held in a register for its own cycle.

A frame's read starts at a fixed time: the strobe's sample enters the FFT with the frame mark D = 7 cycles after the
strobe cycle at the pins. The framing rules, and the time by which a sample must arrive, are given under *Framing*.

FFT
~~~

The FFT is a 256-point radix-2^3 single-path delay feedback pipeline with eight radix-2 stages. Stage s has a
feedback delay of L = 128, 64, 32, 16, 8, 4, 2 and 1 samples. Stages 1 to 3 keep the delay in the 128x64, 64x64 and
32x46 two-port macros, and stages 4 to 8 keep it in flops. Each feedback loop, with the registers around its macro,
is exactly L cycles long. The loop has one register on the macro's write data and one on its read data, so the read
address runs three ahead of the write address, modulo L, and no cycle reads and writes the same address of a macro.
The trivial rotations by -j are swaps and negations. The eighth turns multiply by signed-digit constants, and the
general twiddles are Booth-coded multiplies by values from tables in logic. Each eighth-turn and twiddle output
component is one carry-save tree and one final adder. Bins leave in bit-reversed order.

The latency from a frame mark at the FFT's input to the same frame's first bin at its output is 283 cycles: 255
cycles of feedback delay and 28 registers.

.. list-table::
   :header-rows: 1
   :widths: 62 18 20

   * - Part
     - Registers each
     - Total
   * - Input register
     - 1
     - 1
   * - Odd stages 1, 3, 5, 7: output register
     - 1
     - 4
   * - Even stages 2, 4, 6, 8: butterfly register and halving register
     - 2
     - 8
   * - -j before stages 2, 5, 8
     - 1
     - 3
   * - Eighth turn before stages 3 and 6: carry-save register and output register
     - 2
     - 4
   * - Twiddle before stages 4 and 7: table index, Booth digits, carry-save register and output register
     - 4
     - 8
   * - Total
     -
     - 28

Reorder
~~~~~~~

The two 128x64 macros alternate by frame, and each frame mark switches the write side. Bins k and k+1 (k even)
share word k/2, and each bin is written into its half through the write mask. Bin k arrives at position bitrev8(k) of
the frame, so its word is the reversed low seven bits of the position and its half is the position's top bit.
Reading in natural order starts exactly 227 cycles after the frame's first write, with one read per word at its even
bin. A start of 225 or 226 would, for some odd k, read word (k-1)/2 in the cycle in which bin k is written into it,
so 227 is the first start at which reads and writes never meet on a word. The frame's last read comes 481 cycles
after its first write, before the same macro takes the frame after next, which starts at least 512 cycles later.

The frame's first bin leaves the reorder 231 cycles after the first bin enters it: one write register, the read start
of 227, the macro read, the read data register and the output register. The reorder also presents the frame mark,
valid and bin index (``ahead_*``) 223 cycles after the first bin enters, exactly 8 cycles ahead of the same bin on its
outputs, for the weight generator.

Broadcast
~~~~~~~~~

The bin (32 bits), valid and the frame mark leave the reorder through one register at the source and one register
copy for each pair of lanes (lanes 2k and 2k+1 share copy k), each copy placed with its lanes. Its latency is 2
cycles. Synthesis keeps the copies, which it would otherwise merge. These registers have no reset, because a core
reset clears the reorder's outputs and they flush within two cycles.

Weight generator
~~~~~~~~~~~~~~~~

The slope table word of each group is read into one register for all lanes, and each lane then takes its 24 bits
into its own registers. The read for a group is issued 3 cycles after the index of the group's first bin appears on
the ``ahead_*`` tags, and the weight of every bin reaches the rotator 10 cycles after its index, in the cycle in which
the same bin leaves the broadcast. The read of each frame's group-0 word, 3 cycles after ``ahead_first`` and 5
cycles before bin 0 leaves the reorder, commits the bank. It takes the core's current bank request, and every later
group of the frame reads the committed bank. A request that reaches the core after that cycle waits for the next
frame, so every frame is steered from one bank. Each lane loads 16 times the offset into its accumulator at the
group's first bin, adds the slope once per later bin, and looks up its weight in the quarter-wave table in two
register stages. The group word register and the per-lane entry registers are clock-gated.

A slope table access from APB reaches the weight generator as a one-cycle request. A lane number of ``LANES`` or more
is answered with an error 2 cycles later, and the macro is not accessed. Any other access first reads the group word
in a cycle that no group read uses. A read answers with the lane's 24 bits 5 cycles after the request. A write
merges its 24 bits into the word, is issued to the macro 4 cycles after the request, and answers in the next cycle,
at whose end the macro takes the word. A group read has the port first, so the access can slip by one cycle. It
slips at most once, because group reads are 16 cycles apart.

The core refuses a write (no effect, error answer) when its bank is the committed bank or the requested bank, checked
in the cycle in which the write is issued. It also refuses every write until it has received a configuration
snapshot since its own reset, because the requested bank is not known before that. Reads of either bank are allowed.

Rotator
~~~~~~~

Each lane multiplies the bin (16-bit I/Q) by its weight (8-bit I/Q). Each output component is one carry-save tree
over the partial products of both of its products, with the rounding constant folded in, and one final adder. The
result is rounded and saturated to 12 bits. The rotator has three register stages (carry-save rows, final sums,
rounded and saturated outputs), so its latency is 3 cycles. Like the broadcast, it has no reset.

Crossbar
~~~~~~~~

Port p takes lane ``map[p]`` when it is enabled, and one lane can feed several ports. The map and the enables in force
change only in the cycle in which the lanes present bin 0, which is taken from lane 0 because every lane presents it
in the same cycle. Every port therefore sees whole frames from one lane. After a core reset the ports open at the
first frame boundary whose cycle starts 16 or more core cycles after the rising ``clk_core`` edge at which the core
takes the first snapshot, and the enables taken at earlier boundaries stay 0. A disabled port, and an enabled port
without a valid bin, drive valid, frame and data low. The crossbar has two register stages for every map, so its
latency is 2 cycles, and its output registers are the last stage, placed at the east edge. The core's synchronized
reset clears the data of both stages as well as valid and frame, so every port drives zeros from the first clock edge
at which the reset acts.

The link test bit of the snapshot is taken at the same boundary as the map and the enables, into a flop beside them.
While it is set, the first crossbar stage loads each enabled port's data register with the pattern of *alresford-tbf
interface*, section *Link test pattern*, in place of the selected lane's data: the bin index in I and 16 p plus the
lane in force in Q. The bin index comes from an 8-bit counter that restarts at 0 in the boundary cycle and counts
lane 0's valid bins, so it follows the same marks as the ports. Valid and frame, the qualification by the enables
and the reset of the data take the same terms as before, so a pattern frame has the timing of the steered frame it
replaces.
Control
~~~~~~~

The APB4 slave decodes a 12-bit byte address. The configuration registers (map, port enables, requested bank, link test)
live in the APB domain, are the only copy that software writes, and sit behind a clock gate. Their snapshot is sent to
the core continuously through a handshake. The core holds the latest complete snapshot and uses it at frame boundaries,
the requested bank at the group-0 read and the map and enables at the crossbar's boundary. ``tbf_core_status`` counts
frames and errors in the core domain, and a second handshake sends the counters, the committed bank and the swap flag to
a held copy in the APB domain, from which they are read. Slope table accesses cross as requests through a third
handshake and are answered by the core. ``tbf_core_status`` also drives the core's in-reset flag, described under
*Clocks, resets and scan*.


Arithmetic
----------

The reference model and the RTL follow these definitions bit for bit. All values are two's complement integers.

.. list-table:: Notation
   :header-rows: 1
   :widths: 25 75

   * - Operator
     - Definition
   * - ``sat_n(x)``
     - x clamped to [-2^(n-1), 2^(n-1) - 1]
   * - ``rne1(x)``
     - x/2 rounded half to even: ``(x >>> 1) + (x[0] & x[1])``
   * - ``rhu13(x)``
     - floor((x + 2^12) / 2^13), round half up by an arithmetic shift
   * - ``rne7(x)``
     - y = x >>> 7, plus 1 when x[6:0] > 64, or when x[6:0] = 64 and y is odd
   * - ``round(x)``
     - nearest integer, halves away from zero (used only to build tables)
   * - ``bitrev8(x)``
     - the eight bits of x in reverse order

FFT stages and rotations
~~~~~~~~~~~~~~~~~~~~~~~~

Carrier samples are sign-extended from 12 to 16 bits on entry to the FFT. Input position n = 0 to 255 counts the
frame's samples in natural order, oldest first. The FFT decimates in frequency. Stage s with delay L works on blocks
of 2L positions: the first L inputs of a block are stored, and then a = stored and b = current give a + b in the
first L output positions of the block and a - b in the next L. The radix-2^3 grouping places the trivial and
eighth-turn rotations inside each group of three stages and the general twiddles between groups.

Each rotation is applied to the stream entering a stage, where q is the position (q[7] most significant) in the output
of the stage before. Position s of the stage 8 output holds bin bitrev8(s).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Before stage
     - Rotation
   * - 2
     - -j when q[7] = 1 and q[6] = 1
   * - 3
     - when q[5] = 1, W8^e with e = q[7] + 2 q[6]
   * - 4
     - general twiddle W256^k, k = q[4:0] (q[7] + 2 q[6] + 4 q[5])
   * - 5
     - -j when q[4] = 1 and q[3] = 1
   * - 6
     - when q[2] = 1, W8^e with e = q[4] + 2 q[3]
   * - 7
     - general twiddle W256^k, k = 8 q[1:0] (q[4] + 2 q[3] + 4 q[2])
   * - 8
     - -j when q[1] = 1 and q[0] = 1

W8^e is 1 for e = 0, the eighth turn (1 - j)/sqrt(2) for e = 1, -j for e = 2, and the eighth turn (-1 - j)/sqrt(2) for
e = 3. W256^k is cos(2 pi k/256) - j sin(2 pi k/256).

Rotation arithmetic
~~~~~~~~~~~~~~~~~~~

Each rotation keeps the width w of the stream that it rotates and saturates to it.

* Trivial -j: re' = im, im' = sat_w(-re). The saturation acts only on -2^(w-1).
* Eighth turn: K = 5793 = round(8192/sqrt(2)). For (1 - j)/sqrt(2): re' = rhu13((re + im) K),
  im' = rhu13((im - re) K). For (-1 - j)/sqrt(2): re' = rhu13((im - re) K), im' = rhu13(-(re + im) K). Both results
  are then saturated to w bits. The hardware forms K from the six signed digits 2^12 + 2^11 - 2^9 + 2^7 + 2^5 + 2^0
  and adds the digit rows of re and of im in one tree, which gives the same exact products as forming re + im and
  im - re first.
* General twiddle: c = round(8192 cos(2 pi k/256)) and s = round(-8192 sin(2 pi k/256)), and
  re' = sat_w(rhu13(re c - im s)), im' = sat_w(rhu13(re s + im c)). The table in logic holds the 65 magnitudes
  round(8192 cos(2 pi i/256)) for i = 0 to 64, and each quadrant swaps and negates them. Rounding half away from zero
  is symmetric, so the folded values equal c and s. For k = 0 the hardware multiplies by 8192, and
  rhu13(8192 re) = re, so the data pass unchanged, exactly as a bypass would leave them. The exponents in use are 121
  distinct non-zero values up to 217.

Widths, rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Odd stages output a + b and a - b one bit wider than their input, with no rounding and no saturation. Even stages
divide by two with convergent rounding and saturate: sat_16(rne1(a + b)) and sat_16(rne1(a - b)). The scale of the
whole transform is therefore 1/16.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Point
     - Width
     - Rounding and saturation
   * - FFT input
     - 16
     - sign-extended from 12
   * - Stage 1
     - 17
     - none
   * - -j before stage 2
     - 17
     - sat_17 on the negation
   * - Stage 2
     - 16
     - rne1, sat_16
   * - W8 before stage 3
     - 16
     - rhu13, sat_16
   * - Stage 3
     - 17
     - none
   * - Twiddle before stage 4
     - 17
     - rhu13, sat_17
   * - Stage 4
     - 16
     - rne1, sat_16
   * - -j before stage 5
     - 16
     - sat_16 on the negation
   * - Stage 5
     - 17
     - none
   * - W8 before stage 6
     - 17
     - rhu13, sat_17
   * - Stage 6
     - 16
     - rne1, sat_16
   * - Twiddle before stage 7
     - 16
     - rhu13, sat_16
   * - Stage 7
     - 17
     - none
   * - -j before stage 8
     - 17
     - sat_17 on the negation
   * - Stage 8 (bins)
     - 16
     - rne1, sat_16

Weight generator arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slope table word at address {bank, group} holds lane l in bits 24l+23 to 24l: the slope (14 bits, taken modulo
2^14) in the upper 14 bits and the offset in the lower 10. The macro address is {0, bank, group[3:0]}. For bin b, the
group is g = b[7:4] and the bin in group is i = b[3:0]. Lane l forms

    acc = (16 offset(l, g) + i slope(l, g)) mod 2^14

by adding the slope once per bin, and its phase is p = acc[13:4] (10 bits).

The quarter-wave table has 256 entries sampled at half steps, Q[i] = round(127 sin(2 pi (i + 1/2)/1024)), with values
0 to 127. With quadrant q = p[9:8], index i = p[7:0], s0 = Q[i] and c0 = Q[255 - i], the weight w = cos + j sin is

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - q
     - cos
     - sin
   * - 0
     - c0
     - s0
   * - 1
     - -s0
     - c0
   * - 2
     - -c0
     - -s0
   * - 3
     - s0
     - -c0

The half-step sampling makes the fold exact, and phase 0 gives 127 + j0. The weight magnitude lies between 126.4 and
127.6.

Rotator arithmetic
~~~~~~~~~~~~~~~~~~

With the bin br + j bi (16 bits each), the exact products give

    re = br cos - bi sin,  im = br sin + bi cos    (25 bits)

and the outputs are sat_12(rne7(re)) and sat_12(rne7(im)).

The division by 2^7 reads the weight as a fraction with 7 fraction bits (127/128 is close to 1). The element output
LSB then equals the bin LSB, and a wideband carrier keeps its rms level through the block: for noise of rms r at the
input, the FFT's 1/16 scale cancels the sqrt(256) growth, so the bins and the element outputs also have rms r.

Saturation levels
~~~~~~~~~~~~~~~~~

Input levels are given as the largest magnitude of a sample component. The levels below were derived from the
transform's coefficients at every saturation point and confirmed with the bit-exact arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - First saturating input level
   * - Worst-case input, at any saturation point before stage 8
     - 2,896 (above the 12-bit range, so never)
   * - Worst-case input, at the stage 8 output: components of +-A whose signs follow one bin's twiddles
     - 1,609
   * - Complex tone or DC at a bin centre, in the FFT
     - never (peak 16 x 2047 = 32,752, and -2048 gives exactly -32,768)
   * - Bin magnitude, at the rotator output
     - about 2,054 (262,080 / 127.6)
   * - Complex tone at a bin centre, at the rotator output
     - 129 (128 never saturates)
   * - Real tone at a bin centre, at the rotator output
     - 257 (its two bins carry half the amplitude each)

The worst-case gain from the input to a stage 8 output is 20.37, against 16 for a tone. A complex tone of amplitude
above 128 of 2047 saturates the element outputs. This is accepted, because the outputs are scaled for a wideband
carrier at its rms level.


Framing
-------

The carrier presents at most one sample every second cycle, and ``carrier_frame`` marks the first new sample of each
frame, every 128 samples. The input buffer applies these rules in order.

1. A transfer is a cycle with ``carrier_valid`` high. ``carrier_frame`` is read only with it.
2. A transfer in the cycle after an accepted one is dropped, with its strobe, and counted as a rate error. Gaps of any
   length are allowed.
3. Samples before the first strobe after a core reset are discarded, and rate errors among them are still counted.
4. The stream is cut into regions of at most 128 samples (64 words), four regions to the ring. A strobe opens a new
   region. A strobe that opens a region while the region before holds fewer than 128 samples counts a cadence error,
   except for the first strobe after a core reset.
5. A sample that would be the 129th of a region opens a new region without a strobe and counts a missing strobe. Such
   a region starts no frame.
6. A region that closes with an odd number of samples writes its last pair with zero in the missing half.
7. Each strobe's frame is read from a fixed start: its first sample enters the FFT D = 7 cycles after the strobe
   cycle at the pins. A frame reads 256 samples, oldest first: the 128 slots of the region before its own in the
   ring, then its own 128 slots.
8. A slot not written since its region was opened reads as zero (each region keeps a fill count). The first frame after
   a core reset therefore has a zero old half, and a region cut short by a strobe has zeros at its end.
9. When a frame's read start falls before the previous frame's read has ended, that is, when its strobe comes less
   than 256 cycles after the strobe of the last frame started, the frame is dropped and counted. Its region is still
   written, so the next frame's old half is right. A frame never starts late.
10. A pair of the new half is read as data when the sample that completes it (its odd sample, or for an odd last
    sample the sample that closes the region) is presented at least 7 cycles before the cycle in which the pair's
    even sample enters the FFT. A pair completed 5 cycles or fewer before reads as zero. At 6 cycles the outcome
    depends on the phase of the slot schedule against the strobe. A frame with a pair inside this margin, or whose
    slots are taken over by the region four later in the ring when that region is opened before, or within 7 cycles
    after, the cycle in which the slot's sample enters the FFT, has unspecified content. Such a frame is still
    counted and timed like any other frame.

At the nominal rate the margin is met exactly: the last new pair is completed by the sample presented 254 cycles
after the strobe, and its even sample enters the FFT 261 cycles after the strobe. D = 7 is therefore the smallest read
start at which every pair of a nominal frame is read as data.

Counters (frames started, frames dropped, cadence errors, missing strobes, rate errors) count in the core domain and
are cleared by a core reset. A frame counts as started when its read begins. The two frame counters wrap modulo
2^16. Each error counter takes an event only while it is below 255, so it stops at 255 (release 1.2 and later).


Latency
-------

Latency counts from the cycle in which ``carrier_frame`` is presented at the pins with a frame's first new sample to
the cycle in which that frame's bin 0 is presented at an element port with ``elem_frame``. The requirement is at most
560 cycles, identical on every port and for every map, because the return link's burst timing assumes it.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Budget
     - RTL
     - Counted between
   * - Input register and buffer
     - 12
     - 7
     - strobe at the pins, frame mark into the FFT
   * - FFT, 255 of delay and 28 registers
     - 287
     - 283
     - frame mark in, first bin out
   * - Reorder, read start 227, write register, macro read and two registers
     - 231
     - 231
     - first bin in, bin 0 out
   * - Broadcast
     - 3
     - 2
     - bin 0 in, bin 0 at the rotators
   * - Rotator (three register stages), with the weight aligned in parallel
     - 4
     - 3
     - bin 0 in, bin 0 out
   * - Crossbar and output register
     - 2
     - 2
     - bin 0 in, ``elem_frame`` at the pins
   * - Total, against 560
     - 539
     - 528
     -

Of the 528 cycles, 489 are fixed by the read start D = 7, the FFT's 255 cycles of delay and the reorder's read start
of 227, and the other 39 are registers. The latency leaves 32 cycles below the requirement. The top-level
testbench measures the latency of every frame at every enabled port, and its sustained workload run gives the same
figure (see *Verification*). Since the pipeline runs free, the last frame before a gap leaves at the same latency as
every other.


Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Clock
     - Frequency
     - Tree
   * - ``clk_core``
     - 1.0 GHz, 1.2 GHz in releases 2.0 and 4.0
     - one tree from the south pin for the flops, the clock gates and the macro clock pins, skew target 30 ps
   * - ``clk_apb``
     - 200 MHz
     - its own tree, asynchronous to ``clk_core``

The RTL is the same at both core clocks. Figures that depend on the core period are given below for any period T
from 0.8 to 1.0 ns (1.0 ns in releases 1.0 to 1.2, 3.0 and 3.1, and 0.833 ns in releases 2.0 and 4.0, whose
functional constraints are release 2.0's and set 833 ps), with ``clk_apb`` at 5 ns.

Clock gates are the kit's integrated clock gate behind ``tbf_clock_gate``, with its test enable on ``scan_en``. They
gate the per-lane weight registers, the slope table's word register and the APB register file.

Releases 3.1 and 4.0 also gate six of the twelve macro clock pins, those of the macros that are idle in part of each
frame. Each of these pins has a gate of its own, ``tbf_macro_clock_gate``, in the macro's wrapper and placed beside
the macro, with its test enable on ``scan_en``. The gate's enable is the registered access enable that drives the
macro's enable pin, from the register beside the macro. The gate therefore passes exactly the edges at which the macro
takes an access, and at each edge that reaches the macro its inputs are the same as without the gate. The delay macros
of FFT stages 1 to 3 are accessed in every cycle and stay on the ungated clock, because a gate would add only
insertion delay and power there.

.. list-table:: Macro clock gates of releases 3.1 and 4.0
   :header-rows: 1
   :widths: 40 10 10 40

   * - Gate
     - Pin
     - Enable
     - Set for
   * - ``u_input_buffer.u_ram.u_clock_gate``
     - ``clk``
     - ``ce``
     - a read in slot 1 or 3 while a frame is read, a write of a waiting pair in slot 0 or 2
   * - ``u_reorder.u_ram0.u_write_gate``, ``u_reorder.u_ram1.u_write_gate``
     - ``wclk``
     - ``wen``
     - each bin written into that macro
   * - ``u_reorder.u_ram0.u_read_gate``, ``u_reorder.u_ram1.u_read_gate``
     - ``rclk``
     - ``ren``
     - each word read from that macro, at its even bin
   * - ``u_weight_gen.u_slope_table.u_ram.u_clock_gate``
     - ``clk``
     - ``ce``
     - each group read, the read of a slope access to a lane below ``LANES`` and each write that is not refused

A macro clock gate is the kit's ICGx8DC, where ``tbf_clock_gate`` uses ICGx1. The gated net has the macro's clock pin
(25 fF) as its only sink and must reach it within sign-off's clock-pin slew limit of 60 ps at TT. With the pin and its
wire, about 28 fF, the kit's Liberty tables give ICGx8DC a transition of about 34 ps at TT and 55 ps at SS, against
about 220 ps for ICGx1 at TT. In release 3.1's layout each gate stays ICGx8DC and drives its macro's clock pin
itself, with no buffer between them. The six gated pins see 29.1 to 30.3 ps of slew at SS and 15.4 to 16.8 ps at FF
(run r24), where the ungated ones see 30.1 to 31.0 ps at SS. The tree builder balances the gate's delay against the
registers. In release 3.1 the skew target of 30 ps covers the twelve macro clock pins, gated or not, together with
the registers, at SS and at FF, and what remains between a macro pin and the registers that launch into it is met as
hold at the macro inputs. In run r24 the tree has five levels, with a BUFx16f at the root driving five BUFx12f and
the six gates at the fourth level. The registers spread 18.3 ps at SS and 11.0 ps at FF, the twelve macro clock pins
included. The gated pins arrive 6.3 to 11.6 ps before their launching registers at SS, and from 5.3 ps before to
0.2 ps after them at FF. The layout holds 2,140 hold buffers, 1,246 of them with a macro input among their
endpoints, against release 3.0's 1,631.

At 0.833 ns every picosecond of skew is taken from setup on the tightest classes, so release 4.0 sets two things
differently in its tree stage (``flow/release_4_0.tcl``):

* The tree builder's skew bound is 15 ps, half the target, at which it builds one level more than release 3.1's tree.
* Each macro clock gate stays the kit's ICGx8DC and drives its macro's clock pin itself. The builder's BUFx16f is
  left out, and the gate is kept from being resized.

Both were chosen after release 3.1's first layout (run r20) reached 26.0 ps at SS with the macro pins counted and put
the gated pins late (*r20: release 3.1*, section *Spread and hold buffers, traced in r21*, and *r21: release 4.0*,
section *Placement and the clock tree*).

With both, the gated pins arrive ahead of the registers. Their macros' inputs take the difference as hold, and the
setup of those inputs, at least 270.9 ps (run r24), pays for it. In run r24 the gated pins arrive 3.9 to 6.1 ps
before their launching registers at SS and 0.7 to 3.9 ps before them at FF, and the pins of the FFT delays 6.8 to
10.0 ps after the registers' mean at SS. The registers spread 14.8 ps at SS and 11.8 ps at FF, and 15.4 and 11.8 ps
with the twelve macro clock pins, against the target of 30 ps. The layout holds 1,813 hold buffers, 1,326 of them
with a macro input among their endpoints.

.. list-table:: ``clk_core`` tree of release 4.0 (run r24)
   :header-rows: 1
   :widths: 12 18 70

   * - Level
     - Cells
     - Kinds
   * - 1
     - 1
     - BUFx16f at the root, driving four
   * - 2
     - 4
     - 3 BUFx12f and 1 BUFx8
   * - 3
     - 13
     - 11 BUFx12f and 2 BUFx8
   * - 4
     - 63
     - 61 BUFx12f and 2 BUFx8
   * - 5
     - 286
     - 269 BUFx12f and all 17 clock gates: seven ICGx8DC, the six macro clock gates among them, nine ICGx4 and one
       ICGx5
   * - 6
     - 13
     - BUFx12f

Each domain has one reset synchronizer, ``tbf_reset_sync``, fed by its own reset pin (``rst_core_n``, ``rst_apb_n``,
active low). It has two flops with an asynchronous clear (the first takes 1), followed by two ordinary flops, so the
reset that leaves it is synchronous in both directions and every path from it is timed. The clear acts at once, so the
output is asserted at the second rising edge after the pin falls. It is released at the fourth rising edge after the
pin rises (the fifth when the pin rises within the first flop's recovery window). Any pulse that clears the first two
flops, however short, gives at least two cycles of synchronized reset. The first ordinary flop falls one edge ahead of
the output, and in the APB domain it holds off the slave's start, the start of a slope access and the answer to a
waiting slope access in the cycle before the reset asserts, so that no transfer is taken and then undone by the reset,
and no answer raises ``apb_pready`` while the reset is asserted. Every other flop uses this synchronous reset, or
none in the datapath, so every flop outside the synchronizers can become a scan flop. No other flop has an
asynchronous reset.

A reset of one domain alone clears that domain's state and never hangs the other. A core reset clears the pipeline's
control flops, the framing state, the counters, the committed bank (to 0) and the received snapshot (to bank request 0
with every port disabled and the link test off), so the element ports stay disabled until the core has received a
snapshot and a frame boundary has passed.

``tbf_core_status`` raises the core's in-reset flag while the synchronized reset is asserted and holds it for 16 core
cycles after the release. The flag therefore rises at the third rising ``clk_core`` edge after ``rst_core_n`` falls
and falls at the twentieth after it rises, and it lasts at least 17T, which is 17 ns at 1.0 ns, 14.2 ns at 0.833 ns
and 13.6 ns at 0.8 ns. That is more than two ``clk_apb`` periods at every core period from 0.8 to 1.0 ns, so at least
two rising ``clk_apb`` edges sample the flag and the APB side sees every core reset, however short the pulse on
``rst_core_n``. Note that the flag spans three ``clk_apb`` periods only above 0.882 ns, which the design does not
need.

The APB side reads the flag through a two-flop synchronizer, whose output changes at the second rising ``clk_apb``
edge after the flag does, and STATUS bit 2 shows that output. Bit 2 therefore returns to 0 between 19T + 5 ns
and 20T + 10 ns after ``rst_core_n`` rises, which is 24 to 30 ns at 1.0 ns and 20.8 to 26.7 ns at 0.833 ns. Over 0.8
to 1.0 ns it is never earlier than 20.2 ns nor later than 30 ns, which makes it the fifth or sixth rising ``clk_apb``
edge after the pin rises at every such period. A first synchronizer flop that resolves late, and a pin that rises
within the recovery window of the reset synchronizer, can each make it one edge later.

An APB reset returns the registers to their defaults (every port disabled, bank request 0, link test off, map 0),
and the core applies them at its next frame boundary. The outcome at the ports, and the rule for the width of a
reset pulse, are given in *alresford-tbf interface*, section *Resets*.

The enable registers of the six macro clock gates are cleared by the core's synchronized reset. An access issued in
the cycle before the reset acts still reaches its macro at the first edge at which the reset acts, as it would
without the gate. From the next edge on, no gated macro clock takes an edge while the core is in reset, nor at the
first edge after the release, because the enables are still clear then. The first access after a core reset
therefore reaches its macro at the second edge after the release at the earliest. A gated macro clock is never
unknown after a reset, even from power-up. The gate's latch takes the cleared enable while ``clk_core`` is low after
the first edge at which the reset acts, so with ``scan_en`` low every gated macro clock is low from that falling edge
on, until an access opens its gate. The four-state reset simulation holds the six gated pins to this. An APB reset
alone does not touch the gates.

In shift mode both clocks run at 100 MHz on the same trees. ``scan_mode`` holds every reset synchronizer's output
released, ``scan_en`` selects the shift path and opens the clock gates, and the scan flops, which have no asynchronous
reset, shift. In releases 3.1 and 4.0 ``scan_en`` opens the six macro clock gates as well, so every macro takes each
shift clock as in the earlier releases, and each gate follows its enable again once ``scan_en`` falls. The RTL carries
the scan ports with ``scan_out`` tied low, and the flow stitches 16 chains after the first global placement. Each
chain holds flops of one clock only and ends on no synchronizer's first stage.

The bound on the longest chain is derived for each release from its own ``clk_core`` flops, as its stitch counts
them, over the 15 ``clk_core`` chains and rounded up. Releases 2.0 to 4.0 have 7,691 such flops, which gives 513,
and release 1.0 has 7,681, which gives 513 as well. Release 4.0 adds no flop to release 3.1. An ECO keeps the bound
of the layout that it changes, and in a base layout the chains of one clock differ by one flop at most. A flop added
for one release, such as a duplicated launch flop, therefore changes only that release's bound.


Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Crossing
     - Direction
     - Mechanism
   * - Configuration snapshot
     - APB to core
     - four-phase handshake, sent continuously, data held by the sender
   * - Slope access request and answer
     - both
     - four-phase handshake, request APB to core, answer core to APB
   * - Status and counters
     - core to APB
     - four-phase handshake, sent continuously
   * - Core in reset
     - core to APB
     - ``tbf_sync`` on the level, which the core holds 16 cycles past its release
   * - Reset pins
     - into each domain
     - ``tbf_reset_sync``

Each handshake synchronizes its request and acknowledge through ``tbf_sync`` (two plain flops a bit), and the sender
holds the data stable from before the request rises until the acknowledge returns. The receiver samples the data only
after the synchronized request, at least two of its own cycles after the request flop changed. The constraints bound
every crossing path by ``set_max_delay -ignore_clock_latency`` of one core period T and cut hold on it with
``set_false_path -hold``. A ``clk_core`` receiver takes the data at least 2T after the sender's edge and a
``clk_apb`` receiver at least 10 ns after it, so the bound brings every data bit in at least one core period before
the receiver takes it, at any T. The hold cut is safe because the data do not change while the receiver may sample
them. The reset pins' paths to their synchronizers are bounded by one core period as well.

A handshake that is sent continuously runs in rounds of exactly 7 ``clk_apb`` periods at every core period from 0.8
to 1.0 ns. In the configuration handshake the request rises at a ``clk_apb`` edge, and the core takes the snapshot at
its third rising edge after it, 2T to 3T later, and raises the acknowledge at the next edge, at most 4T after the
request. The APB side sees the acknowledge at its second edge and drops the request at its third, the core's
acknowledge falls within 3T, and the request rises again at the seventh ``clk_apb`` edge after it last rose. The
status handshake has the same round with the sides swapped, and the APB side takes each status copy at the third
``clk_apb`` edge after the core's request rises. Both rounds rely on 4T being shorter than a ``clk_apb`` period,
which leaves at least 1 ns at T = 1.0 ns. Each synchronizer flop that resolves late can add one ``clk_apb`` period
to its round.

A write to CONTROL or MAP is carried by the first snapshot that starts at a later ``clk_apb`` edge, 1 to 7 periods
after the write, and the core takes it 2T to 3T after that start. The write therefore reaches the core 7 to 38 ns
after its edge at 1.0 ns, and 6.7 to 37.5 ns after it at 0.833 ns. STATUS bit 3 clears at the fourth ``clk_apb`` edge
after that start, at most 11 periods after the write. After an APB reset the first snapshot starts at the second
rising edge after the synchronized reset is released, or later while the acknowledge of an earlier one is still
falling, and it carries a write taken at the first edge. After a core reset the first snapshot starts at the edge
after STATUS bit 2 returns to 0, or up to three edges later while the acknowledge of an aborted round falls. A
snapshot that started before bit 2 rose can reach the core first, with the registers as they stand, and does not
count as fresh.

After its own reset a receiver takes a request only once it has seen the request low, because a request still high may
be stale while its data change. The status receiver in the APB domain acknowledges such a stale request without taking
its data, since the core never learns of an APB reset. A request that falls before the receiver has replied was
abandoned, and its reply raises no acknowledge. After its own reset or an abort, a sender waits for the acknowledge to
fall before it raises another request. No stale acknowledge can therefore complete a new request. The status sender
raises no request while the core's in-reset flag is set, so after a core reset its request stays low for at least 18
core cycles, more than two ``clk_apb`` periods at every core period from 0.8 to 1.0 ns. The APB side's synchronized
request has therefore fallen, and an acknowledge of the request from before the reset has fallen at the core, before
new data go out. The handshake's assertion ``request_data_held`` checks in every testbench run that the request data
do not change while the receiver's synchronized request is high. The APB side aborts the snapshot and slope requests
while it sees the core in reset, and starts no snapshot then.

A configuration snapshot counts as fresh only when it was taken after the last accepted write to CONTROL or MAP,
after the last APB reset and after the APB side last saw the core in reset. A slope access waits for the acknowledge
of a fresh snapshot, so the core checks the write against the latest requested bank.


Floorplan
---------

The outline is a rectangle of about 3:2, wide side east-west. It was sized at the first synthesis at ten lanes for
54% utilization and is frozen since the RTL freeze. Utilization is defined as

    utilization = (scan netlist standard-cell area + macro area) / (core area - keep-out area)

and the floorplan script computes it. Sign-off's ``utilisation_pct`` divides cells, taps and macros by the whole core,
keep-out included, and so reads about four points lower.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Size
     - Area
   * - Die
     - 179.712 x 121.230 um
     - 21,786 um2
   * - Core
     - 177.552 x 119.070 um (441 rows by 3,288 sites)
     - 21,141 um2
   * - Keep-out
     - 44.388 x 39.690 um, from (134.244, 80.460) um
     - 1,762 um2

On this outline the floorplan reads 54.02% by the definition above and 49.96% as sign-off reads it, and the placed
design 54.76% and 50.64% (run r05).

The keep-out is the northeast corner of the core, a quarter of its width by a third of its height, reserved for the
DAC sample-clock PLL. It holds no rows, cells, pins, wires or straps on any layer, and every strap and rail stops at
its edge.

.. list-table:: Pins
   :header-rows: 1
   :widths: 22 48 14 16

   * - Edge
     - Ports
     - Pins
     - Pitch
   * - West
     - ``carrier_*``
     - 26
     -
   * - East, below the keep-out
     - ``elem_*``, in port order
     - 208
     - 0.096 um
   * - South
     - ``apb_*`` and ``scan_*`` toward the southwest, ``clk_*`` and ``rst_*`` central
     - 126
     -
   * - North, and east beside the keep-out
     - none
     - 0
     -

The pin placer keeps two tracks between pins and packs each group near the logic behind it, so the element pins span
only about 20 um of the east edge (run r06). Signal pins and wires use M1 to M7. M8 and M9 carry power only.

The floorplan follows the data flow from west to east. The input buffer macro sits on the west edge beside the
carrier pins, flipped (FN) so its pins face east. The FFT's three delay macros run east along the north band in stage
order, west of the keep-out, each with its pins facing its butterfly. The reorder pair sits at the centre. The lanes
fill the south-east two thirds west of the crossbar, which lies against the east edge below the keep-out. The slope
table sits on the south edge beside the lanes with its pins facing them, and the APB logic sits beside its pins in the
southwest. Every macro is placed N or FN, because its signal pins lie on one vertical edge in M4 (the west edge when
placed N).

Each macro pin edge has at least 5 um of rows for the macro's input and output registers and their hold buffers.
The macros need about 50 ps of hold on every input (55 ps with the derate) against about 34 ps of clock-to-output
from a register beside them at FF, so each of the 1,016 macro inputs takes one to three hold buffers. These buffers
are part of the cell count and the utilization.

Spare cells
~~~~~~~~~~~

Release 1.1 places 72 spare kits for later metal-only changes, one at each point of an even grid of about 13 um
pitch over the rows, left out within 5 um of a macro and in the keep-out. A kit is a ``TIELOx1`` cell
(``spare_tielo_NN``) whose output, the net ``spare_tie_NN``, ties every input of six cells: ``NAND2x1``,
``NOR2x1``, ``INVx1``, ``BUFx2``, ``AO22x1`` and ``DFFHQNx1``, named ``spare_nand2x1_NN`` and so on, with NN from 00
to 71. Their outputs are open, and every spare cell and tie net is marked untouchable, so that repair leaves them.
The 504 cells are 1% of the standard cells. The kit has no two-input mux cell, so ``AO22x1`` with the kit's
inverter on the select serves as one. Release 2.0 places the same 72 kits in its base placement, where they count in
the utilization, and the integration notes give their places.

A metal-only change takes the kit nearest to the logic it mends. It disconnects the inputs that it needs from the
tie net, wires them and the output on the signal layers, and leaves every cell, fill and base layer in place. A spare
flop takes its clock from the nearest leaf net of the clock tree. It is not a scan flop, so it stays off the chains.

Release 1.2 makes the error counters saturate and raises ID to 0x54424603 as such a change, with four ``AO22x1``
spares and no other cell. Each spare computes (A1 and A2) or (B1 and B2) from nets that release 1.1 already has:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Change
     - Inputs
     - Output replaces
   * - each error counter
     - A1 the counter's bits 0 to 6 all set (the incrementer's carry into bit 7), A2 bit 7, B1 and B2 the inverted
       event flop of ``u_input_buffer``
     - the event input of the gate that forms the counter's hold term (not in reset and no event)
   * - ID bit 0
     - A1 and A2 the bit 0 read data at the ``prdata[0]`` load gate, B1 release 1.1's bit 1 term (a transfer
       starts, no APB reset, ``paddr[4:3]`` = 0), B2 the inverted ``paddr[2]``
     - that read data net at the load gate

A counter at 255 therefore holds as it does without an event, and a core reset still clears it through the same
gate. The product of B1 and B2 is set in every transfer whose address has bits 4 to 2 at 0 (0x000, 0x020, 0x800
and so on), writes and slope accesses included. The load gate of ``prdata[0]`` takes read data only on a local
read without error, and of those only an ID read has ``paddr[4:2]`` = 0, so the term must not be reused as an ID
read select elsewhere.

Each function takes the nearest unused ``AO22x1`` to the centre of the pins that it joins. The counters sit about
55 um south of the event flops and of the gates that form their hold terms, and the spares lie between, so each
counter's own loop now runs north from its carry chain through the spare to the hold gate and back south to the
counter, and starts at bit 0 instead of at the reset flop. The ID term lies in the ``clk_apb`` domain. Repair, should
it be needed, may take only unused spare buffers and inverter pairs.

Compact outline (release 3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is release 1.2's block at 1.0 GHz on a smaller outline, laid out anew from the RTL at 70% starting
utilization in place of 54%. The RTL, registers, ports, pin edges, layers, clocks and timing targets are
release 1.2's. The utilization, the keep-out, the frozen outline and the target density are set in the release's
settings (``flow/release_3_0.tcl``), and the floorplan script and the floorplan check read the keep-out's size in um
from there. The figures of release 3.0 below are from run r18 (commit 15528d2), and those of release 1.2's outline
from run r05.

.. list-table:: Outlines of releases 1.2 and 3.0
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.2
     - Release 3.0
   * - Die
     - 179.712 x 121.230 um, 21,786.5 um2
     - 160.110 x 107.730 um, 17,248.7 um2
   * - Core
     - 177.552 x 119.070 um (441 rows by 3,288 sites), 21,141 um2
     - 157.950 x 105.570 um (391 rows by 2,925 sites), 16,674.8 um2
   * - Keep-out
     - 44.388 x 39.690 um from (134.244, 80.460) um, 1,762 um2
     - 44.388 x 39.690 um from (114.642, 66.960) um, 1,761.8 um2
   * - Keep-out share of the core's width and height
     - 25.0% and 33.3%
     - 28.1% and 37.6%
   * - Utilization at the floorplan, by the definition above
     - 54.02%
     - 70.01%
   * - Utilization at the floorplan, as sign-off reads it
     - 49.96%
     - 63.10%
   * - Utilization of the placed design, by the definition and as sign-off reads it
     - 54.76% and 50.64%
     - 70.96% and 63.95%

The outline is sized from the first synthesis at 1.0 ns, the best of four builds (43,996 cells, 9,712.2 um2 by
synthesis's area). The occupied area is that of the scan netlist, with the 72 spare kits, and of the macros:
7,003.5 um2 of standard cells and 3,437.3 um2 of macros, 10,440.8 um2 in all. Because the keep-out has a size of its
own, the core is the occupied area over the utilization plus the keep-out:

    core area = 10,440.8 um2 / 0.70 + 1,761.8 um2 = 14,915.4 um2 + 1,761.8 um2 = 16,677.2 um2

At 3:2 this is about 158.2 x 105.4 um, which is snapped to 391 rows of 0.270 um and 2,925 sites of 0.054 um. The core
is then 16,674.8 um2 and the die, with the 1.08 um margin, 17,248.7 um2. That is 20.8% less than release 1.2's die
and within the goal of at most 17,600 um2 in the release's sign-off configuration. The floorplan check holds the
utilization to 70% within one point on this outline.

After the keep-out, the macros with their halos and the taps, 10,836.4 um2 of rows remain. The movable cells fill
7,003.6 um2 of them (64.6%) at the start of global placement and 7,457.9 um2 (68.8%) in the final layout, after the
clock trees, hold buffers and repair. Global placement's target density is therefore 0.78, about a fifth above the
starting fill, so that the cells can still spread after that growth. Release 1.2 used 0.65 against a fill of about
46%. The placement stage stops when the row fill exceeds the target density.

Every pin keeps its edge and, on every edge, the order that release 1.2's final layout gives it. The floorplan script
reads that order from the layout's DEF, places each group as an ordered group in it and stops when a placed edge
differs. Only the positions are new, within these regions:

.. list-table:: Pin regions of release 3.0
   :header-rows: 1
   :widths: 22 40 10 28

   * - Edge
     - Ports
     - Pins
     - Region
   * - West
     - ``carrier_*``, south of the input buffer
     - 26
     - y 51.11 to 64.11 um
   * - East, below the keep-out
     - ``elem_*``, in port order
     - 208
     - y 1.08 to 65.96 um
   * - South
     - ``apb_*`` and ``scan_*``
     - 122
     - x 1.08 to 76.06 um
   * - South
     - ``clk_*`` and ``rst_*``, central
     - 4
     - x 77.06 to 83.06 um
   * - North, and east beside the keep-out
     - none
     - 0
     -

The corner west of the slope table and below the input buffer, where release 1.2's APB and scan pins meet the slope
table at the block's tightest routing spot, shrinks from about 2,380 to 1,340 um2. The APB and scan group may
therefore run east along the south edge up to 1 um short of the clock pins, and in run r18 it lies east of the slope
table beside them. Release 3.0's sign-off configuration holds the ports and the pin order of every edge to
release 1.2's final layout.

The macros are placed by the same queries and rules as in release 1.2, against the new core and keep-out. The FFT
band between the input buffer and the keep-out narrows from 116.4 to 96.8 um, and each delay macro still sits at the
east end of its quarter. The reorder pair comes within 8.0 um of the stage-2 delay macro above it. The floorplan
script stops when the 5 um of rows beyond the halo along a macro's pin edge would meet another macro, the keep-out or
the core edge. Release 1.2's places below are those of its final layout.

.. list-table:: Macro places, lower-left corners in um
   :header-rows: 1
   :widths: 40 12 24 24

   * - Wrapper
     - Orientation
     - Release 3.0
     - Release 1.2
   * - ``u_input_buffer.u_ram``
     - FN
     - (1.080, 64.560)
     - (1.080, 78.048)
   * - ``u_fft.u_stage1.u_delay``
     - N
     - (33.642, 72.912)
     - (38.502, 86.400)
   * - ``u_fft.u_stage2.u_delay``
     - N
     - (57.834, 78.576)
     - (67.662, 92.112)
   * - ``u_fft.u_stage3.u_delay``
     - N
     - (84.348, 89.664)
     - (99.036, 103.152)
   * - ``u_reorder.u_ram0``
     - FN
     - (64.584, 37.008)
     - (74.412, 43.776)
   * - ``u_reorder.u_ram1``
     - N
     - (87.102, 37.008)
     - (96.930, 43.776)
   * - ``u_weight_gen.u_slope_table.u_ram``
     - FN
     - (22.194, 1.104)
     - (31.968, 1.104)

The keep-out keeps the size of release 1.2's, 44.388 x 39.690 um (822 sites by 147 rows), because the chip places the
same PLL in the northeast corner. It must cover a quarter of the core's width by a third of its height. The floorplan
script stops, and the floorplan check reports a miss, when it covers less. As in release 1.2 it holds no rows, cells,
pins, wires or straps on any layer. The placement blockage and the blockages on M1 to M9 run out to the die edge, the
rows of the keep-out band and the row below it are cut back to its west edge, and every strap and rail stops at its
edge.

The 72 kits of the *Spare cells* section are placed in the base placement and count in the utilization, 64 by logic
density and 8 beside the APB and status registers. None is placed in the corner west of the slope table and below the
input buffer, so that the kits there go to less crowded rows. The integration notes give their places.

The 1.2 GHz part on the compact outline (release 4.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 is release 3.1's block at 0.833 ns on release 3.0's frozen outline, keep-out, pin shapes and pin order,
with release 3.1's macro plan, so that one footprint on the chip takes either speed grade. Its settings
(``flow/release_4_0.tcl``) start from release 3.1's. The outline is the chip's and is not sized again, so the
utilization target is read from the first synthesis at 833 ps on that outline. That synthesis, the best of four
builds, gave 46,099 cells and 9,911.0 um2 by synthesis's area (run r21). The scan netlist with the 72 kits and the
macro clock gates took 7,202.4 um2 of standard cells, and with the macros' 3,437.3 um2 the utilization is

    utilization = (7,202.4 um2 + 3,437.3 um2) / (16,674.8 um2 - 1,761.8 um2)

which the floorplan reported as 71.34% from the unrounded areas. The target is therefore 71% within one point
(``target_utilization`` 0.71), and the floorplan of run r24 reads 71.32%. The floorplan check, the utilization check
and the outline fault planted in release 4.0's sign-off configuration hold to it, and the fault reads a miss against
it. The target applies to the scan netlist before placement, as for the earlier releases. The hold buffers and the
cells that the tree stage and repair add are reported apart, in the placed design's figure, which has no target and
reads 72.03% (run r24). An outline sized for exactly 71% would be 2,938 sites wide, 13 more than the frozen one.


Power
-----

Power is measured by sign-off at TT with the activity of the testbench's sustained workload run (``test=workload``) at
the release's core period, over the whole run. Sign-off takes each macro's power from its typical-only Liberty view and
adds the 3 mW a macro of the *Power grid* section whatever the activity, so the macros' part is an estimate. Release 3.0
reads 75.39 mW (run r18). Its macros take 54.21 mW of that: 21 mW for the seven macros at 3 mW each and 33.2 mW of their
own Liberty power.

Nearly all of the macros' own power is clock-pin energy. The Liberty view of every macro type charges 1.345 pJ at
each edge of a clock pin, whether or not the port is accessed, which is 2.69 mW a pin at 1.0 GHz. The 12 clock pins
take 12 x 2.69 = 32.28 mW, and the macros' leakage, 0.13 mW each, adds about 0.9 mW. A gated pin takes an edge only for an access, so its
power is its share of the cycles times 2.69 mW. The estimate below is for a sustained carrier at full rate, with
frames of 256 cycles. The reorder's macros take frames in turn, so each sees one frame's accesses in 512 cycles.

.. list-table:: Macro clock-pin power at full rate
   :header-rows: 1
   :widths: 26 34 10 15 15

   * - Clock pins
     - Accesses in each 256-cycle frame
     - Share of cycles
     - Release 3.0 (mW)
     - Release 3.1, estimate (mW)
   * - Input buffer ``clk``
     - 128 reads in slots 1 and 3, 64 writes in slot 0, or slot 2 when a region closes with an odd count
     - 75%
     - 2.69
     - 2.02
   * - FFT stages 1 to 3, ``rclk`` and ``wclk`` (6 pins, not gated)
     - a read and a write in every cycle
     - 100%
     - 16.14
     - 16.14
   * - Reorder ``wclk`` (2 pins)
     - 256 writes into one of the two macros
     - 50%
     - 5.38
     - 2.69
   * - Reorder ``rclk`` (2 pins)
     - 128 reads from one of the two macros
     - 25%
     - 5.38
     - 1.35
   * - Slope table ``clk``
     - 16 group reads, and a read, or a read and a write, for each slope access
     - about 6%
     - 2.69
     - 0.17
   * - Total (12 pins)
     -
     -
     - 32.28
     - 22.37

The gates save 32.28 - 22.37 = 9.91 mW at full rate, so release 3.1 should read about 75.39 - 9.91 = 65.5 mW, 13% below
release 3.0, with about 44.3 mW in the macros. The workload's first part loads the 160 entries of a slope table bank
before the carrier starts. In those cycles every clock pin of release 3.0 still takes each edge, while the gated pins of
release 3.1 take only the slope table's accesses, so over the whole run the saving is a little larger than the full-rate
figure. The goal is set from the full-rate estimate. Release 3.1 must read at most 67.8 mW at the workload, 10% below
release 3.0 (0.9 x 75.39 = 67.85 mW, rounded down), and its sign-off configuration holds it as the goal ``power_mw``.
This leaves about 2.3 mW for the six gates, their enables, the tree that drives them and the error of the estimate.
At a sustained carrier the estimate, about 65.5 mW, is the figure to budget, and the workload's measured figure below
is lower.
Leakage lies almost wholly in the macros (in release 2.0 the standard cells took 0.055 mW of 0.96 mW, by the flow's
analysis), so the Vt mix buys no power, and recovery keeps the limits of the *Timing* section.

Release 4.0 runs release 3.1's block at 1.2 GHz. Every part that switches with the clock is therefore taken as 1.2
times release 3.1's measured figure (run r20), while the 3 mW a macro that sign-off adds stays fixed. The macros take
21.0 + 1.2 x 19.7 = 44.7 mW, the clock tree 1.2 x 4.05 = 4.9 mW and the logic 1.2 x 16.6 = 19.9 mW, about 69.5 mW in
all, against release 2.0's 85.27 mW. The leakage lies inside these parts and is not added again. Release 4.0 must
read at most 76.7 mW at the workload, 10% below release 2.0 (0.9 x 85.27 = 76.74 mW, rounded down), and its sign-off
configuration holds it as the goal ``power_mw``. This leaves about 7 mW for faster cells, repair and hold buffers at
the shorter period. At a sustained carrier the gated macros run at their full-rate share of cycles, and release 3.1's
full-rate estimate, 21 mW fixed and 44.5 mW that scales, gives 21 + 1.2 x 44.5 = 74.4 mW for release 4.0. That is
the figure to budget, and the integration notes give it beside the workload's.

.. list-table:: Power at the workload, sign-off at TT
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - Release 3.0 (run r18)
     - Release 3.1 (run r24)
     - Release 4.0, estimate
     - Release 4.0 (run r24)
   * - Total (mW)
     - 75.39
     - 61.80
     - 69.5
     - 69.66
   * - Macros, with 3 mW each (mW)
     - 54.21
     - 40.72
     - 44.7
     - 44.16
   * - Clock tree (mW)
     - 4.38
     - 4.48
     - 4.9
     - 5.70
   * - Logic (mW)
     - 16.80
     - 16.59
     - 19.9
     - 19.80
   * - Leakage (mW)
     - 0.95
     - 0.93
     - inside the parts
     - 0.96

Release 4.0 reads 69.66 mW, 0.2 mW above its estimate and 7.0 mW below its goal. Its logic takes 12.46 mW in
sequential and 7.34 mW in combinational cells, and, as in the other releases, the leakage lies inside the three parts
above it.

Each gated macro's own power is read from sign-off's power report and compared with its estimate. The estimate counts
the clock pins alone at full rate, and a reorder macro takes half of the reorder's write-clock power and half of its
read-clock power. The report also counts each macro's data pins and its leakage of 0.13 mW, and it covers the whole
workload, whose slope-table load and gaps between frames leave the gated pins idle for longer than full rate does.

.. list-table:: Gated macros, own power at the workload
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Macro
     - Release 3.0 (run r18, mW)
     - Clock pins, estimate (mW)
     - Release 3.1 (run r24, mW)
     - Release 4.0 (run r24, mW)
   * - ``u_input_buffer.u_ram``
     - 2.83
     - 2.02
     - 0.98
     - 1.05
   * - ``u_reorder.u_ram0``
     - 5.51
     - 2.02
     - 0.97
     - 1.04
   * - ``u_reorder.u_ram1``
     - 5.51
     - 2.02
     - 0.97
     - 1.04
   * - ``u_weight_gen.u_slope_table.u_ram``
     - 2.82
     - 0.17
     - 0.26
     - 0.27

The three FFT delays take 5.51 mW each in both releases. The macros' own power falls from 33.21 to 19.72 mW, 13.49 mW
against the 9.91 mW of the full-rate estimate, and the six gates themselves take 27 uW. The workload's simulation on
the final netlist of run r20 shows why. In its 14,733 cycles the carrier brings 24 frames, so the input buffer's gated
clock takes 4,608 edges (31%), each reorder macro's write clock 3,072 (21%) and read clock 1,536 (10%), and the slope
table's 704 (5%). At 2.69 pJ a cycle for each edge, plus the leakage, these give the measured figures. In release 4.0
the three FFT delays take 6.58 to 6.59 mW each, the six gates 29 uW, and the macros' own power is 23.16 mW.


Power grid
----------

The grid uses M8 and M9 only, so M1 to M7 stay free for signals. Vertical M9 straps carry VDD and VSS alternately,
horizontal M8 straps tie them into a mesh, and the block's VDD and VSS pins are its M9 straps. The followpin rails on
M1 and M2 (0.018 um wide, one rail of each net every 0.54 um) join every M9 strap that crosses them through a via
stack, and the macros' horizontal M4 supply pins join the M9 straps above them the same way. Every strap and rail
stops at the keep-out edge.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Layer
     - Width
     - Pitch per net
     - Note
   * - M9, vertical
     - 0.48 um
     - 2.40 um
     - VSS offset by 1.20 um from VDD; block pins
   * - M8, horizontal
     - 0.288 um
     - 10.80 um
     - mesh between M9 straps, 40 rows, each strap centred on a rail of its own net

The pitch and width follow from the static IR-drop budget of 3% per rail, which the block shares with the chip's
grid above its M9 pins. The figures below are an estimate until a layout run gives the real drop. The assumptions
are:

* supply 0.63 V (SS), so the budget is 18.9 mV per rail;
* block power about 50 mW: 21 mW for the seven macros at 3 mW each, and about 29 mW for the standard cells, of which
  16 mW is clock (about 7,000 flops at 1.8 fJ a cycle, and the tree), 10 mW datapath switching (45,000 cells at
  0.5 fJ a transition and an activity of 0.3, and the flop outputs) and 3 mW leakage at 100 C;
* standard-cell current 46 mA over the 16,750 um2 of the core outside the keep-out and the macros, 2.75 uA/um2, taken
  twice for crowding in the lanes, J = 5.5 uA/um2;
* sheet resistance 0.4 ohm per square on M8 and M9, as sign-off takes for M9, and the cut resistances of the kit's
  extraction settings (a single-cut stack from an M2 rail to M9 is 80.7 ohm, a stack from M4 to M9 with two cuts a
  level is 23.2 ohm);
* the supply enters along the M9 pins, as sign-off feeds a block.

With the M9 pitch P and the macro current I_m = 3 mW / 0.63 V = 4.76 mA, the block's own drop has three parts.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Part
     - Formula
     - Worked figure (P = 2.4 um)
   * - M1 and M2 rails between stacks (27.9 ohm/um in parallel, i = 0.54 J = 3.0 uA/um)
     - i r P^2 / 8
     - 0.06 mV
   * - Rail via stack
     - i P R_stack
     - 0.58 mV
   * - Macro via stacks (n supply stripes, m straps across the macro)
     - I_m R_stack / (n m)
     - 4.6 mV for the 32x46 register file (n = 12, m = 2)

The macro stacks set the pitch. The narrowest macro (6.08 um wide, with M4 supply pins 5.89 um long) must have
whole straps of each net across it wherever it is placed. The first layout used P = 4.8 um, one strap of each net
across that macro, which the estimate put at 9.2 mV (1.5%). Sign-off read 4.34% on VSS at that macro (run r04),
because it adds the specification's 3 mW to the power that each macro's typical Liberty gives (about 7.7 mW a macro
in all, 54 mW for the seven), and because each stack has a single cut at V5. Halving the pitch to P = 2.4 um puts two
straps of each net across every macro, and sign-off then read 2.08% (14.6 mV) as the worst rail drop of the block
(run r05), against the 3% budget. The other 0.9% is left to the chip's grid.

The width sets the cuts in each stack and the strap's own drop. The M9 straps are 0.48 um wide, the widest below the
wide-metal spacing step at 0.5 um. The M8 straps are 0.288 um wide, because a wider M8 strap is taken by the grid
generator as a blockage for the rail stacks beneath it, which then stay unconnected. Over the register files the
current is concentrated on a few strap pairs, so the chip's feed points belong above the FFT band.

The figures above are for 1.0 GHz. At 1.2 GHz (release 2.0) the switching currents grow by a fifth, so a macro at
full rate is taken at 3.6 mW (5.71 mA). The block's share of the 3% is 2.1%, so that the chip's grid keeps its 0.9%.
The worst node is the VSS stack of the 32x46 register file, whose single V5 cut is the largest resistance between
the macro pin and its M9 strap, because the kit's M5 to M6 via rule gives one cut on minimum-width wire. Release 2.0
therefore sets a second V5 cut beside the first in every macro stack whose M5 and M6 pads enclose it (3,496 cuts,
109 narrow stacks keep one), with the M9 straps and their pitch unchanged. Sign-off then reads 1.81% on VSS with
3 mW a macro (2.34% with one cut), and the flow's analysis reads 0.69% with 3.6 mW a macro (run r15).

Release 3.0 keeps release 2.0's M9 and M8 widths and pitches, its via stacks and the second V5 cut (3,452 cuts added,
74 narrow stacks keep one, run r18). Of the block's own drop only the rail part depends on the outline. The
standard-cell current at 1.0 GHz is taken as release 1.2's, but it is drawn from fewer rows, so the current per um2
of rows rises by a factor of 1.41. With the 46 mA above taken twice for crowding over the rows that remain after the
keep-out, the macros with their halos and the taps, the rail part is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - Release 3.0
   * - Rows less taps
     - 15,290 um2
     - 10,836 um2
   * - J = 2 x 46 mA / rows
     - 6.0 uA/um2
     - 8.5 uA/um2
   * - i = 0.54 J
     - 3.2 uA/um
     - 4.6 uA/um
   * - Rails between stacks, i r P^2 / 8
     - 0.07 mV
     - 0.09 mV
   * - Rail via stack, i P R_stack
     - 0.63 mV
     - 0.89 mV
   * - Rail part
     - 0.70 mV
     - 0.98 mV

Release 1.2's rows are those of its final layout, which keeps the rows and taps of release 1.0 (run r06), and
release 3.0's are those of run r18. Taken over rows in the same way, release 1.2's rail part is 0.70 mV, against the
0.64 mV above, which spreads the current over 16,750 um2 of core. Release 3.0's rail part of 0.98 mV is about 5% of
the 18.9 mV budget, and the worst drop is still set by the macro stacks, which do not depend on the outline. Sign-off
reads 1.58% on VSS and 1.45% on VDD (11.1 and 10.1 mV) at the 32x46 register file of FFT stage 3 on release 3.0's
final layout (run r18) with 3 mW a macro, against the limit of 3% per rail.

Release 3.1 keeps release 3.0's grid. In release 3.0 an M9 VSS strap lies across the west edge of the slope table and
of the 32x46 register file, where the grid left out 61 macro supply stacks and removed 11 (run r18). Release 3.1's
floorplan therefore moves each macro east or west by whole sites, less than a strap pitch, until both of its edges
lie two sites clear of every M9 strap, and stops when no such place exists. Two sites exceed the 0.096 um by which any
macro sets its supply pins in from its edge, so no strap lies across a pin's end either. The power grid stage counts
the stacks under every strap that crosses a macro supply pin and stops if it leaves out or removes any. In run r20
the slope table moved 0.486 um west, the stage-3 macro 0.324 um west, the stage-2 macro 0.108 um west and the second
reorder macro 0.216 um east, and the other three stayed. All 3,587 stacks were built, each with its second V5 cut,
where release 3.0's grid reads 72 missing of 3,598 and 146 under a strap across a pin's end. Sign-off reads 1.62% on
VDD and 1.10% on VSS (11.4 and 7.7 mV), both at the 32x46 register file, with 3 mW a macro.

The compact footprint takes release 3.1 at 1.0 GHz or release 4.0 at 1.2 GHz, so its 3% per rail is shared out once
for releases 3.0, 3.1 and 4.0, as for release 2.0 on the large outline. The block takes 2.1% and the chip's grid
0.9%. Each release's sign-off drop at its full-rate macro power, 3 mW a macro at 1.0 GHz and 3.6 mW at 1.2 GHz, is
held to 2.1% per rail. Releases 3.0 and 3.1 read 1.58% and 1.62% on their worse rails at 3 mW. Sign-off's own limit
stays at 3% with 3 mW a macro, and the flow's analysis reads well below sign-off, so neither can hold release 4.0 to
its share.

Release 4.0 keeps release 3.1's grid and macro plan, and all 3,587 stacks are built. Sign-off reads 1.83% on VDD and
1.24% on VSS (12.8 and 8.66 mV) with 3 mW a macro, both at the 32x46 register file of FFT stage 3 (run r24). A probe
(``make drop-probe-4.0``, which ``make signoff`` runs) repeats sign-off's drop check alone on the final layout with
every macro at 3.6 mW and a limit of 2.1%, and reads 1.94% on VDD and 1.31% on VSS. Should the probe read above 2.1%,
the grid is strengthened below M9, which leaves the block's supply pins as they are.


Timing
------

Every register-to-register stage of the RTL is planned for at most 600 ps of logic at SS in RVT cells, the share
that a 1.0 ns period leaves. The period is kept as follows (planning figures, in ps). The OCV item is 5% of the
logic, wires and scan multiplexer, rounded up to 5 ps, and the logic takes the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 24 12 12 12

   * - Item
     - At period T
     - 1.0 ns
     - 0.833 ns
     - 0.8 ns
   * - Setup uncertainty
     - 30
     - 30
     - 30
     - 30
   * - Clock skew target
     - 30
     - 30
     - 30
     - 30
   * - Flop clock to output and setup (SS, RVT)
     - 130
     - 130
     - 130
     - 130
   * - 5% OCV on the data path
     - 0.05 (logic + 170)
     - 40
     - 35
     - 30
   * - Scan multiplexer
     - 20
     - 20
     - 20
     - 20
   * - Wires and buffering
     - 150
     - 150
     - 150
     - 150
   * - Logic
     - T - 360 - OCV
     - 600
     - 438
     - 410

Release 2.0 keeps the RTL's stages, and at 0.833 ns the logic planned for 600 ps in RVT cells must fit 438 ps. Faster
thresholds within the Vt-mix limits close that gap, and the wires took far less than planned in the trial layout at
0.833 ns (25 ps or less on the worst path of every class, run r12).

Release 4.0 keeps the same stages at 0.833 ns on the compact outline. The remedies for a setup miss are taken in
order: faster thresholds within the Vt-mix limits, duplicated launch flops on the most heavily loaded nets (the
twiddle table index and the weight registers), and then an RTL change that keeps the latency. Any duplication or RTL
change for release 4.0 is a patch that releases 1.0 to 3.1 do not take, so that they still rebuild byte for byte.
Detailed routing starts only when setup is met at SS after the repair at global route. Detailed routing has moved
setup by -2.2 to +15.1 ps on this block, so a start allowed 5% of the period (41.7 ps) below zero could end as much as
44 ps short. In run r24 detailed routing started at +18.6 ps with no overflow, no duplicated flop or RTL change for
timing was needed, and sign-off reads +34.0 ps of setup with 7.88% SLVT.

Hold uncertainty is 10 ps, and hold must be met at SS and FF. The macros' typical-only views are derated by 10%. The
rotators, the twiddle multipliers and the broadcast are the first long paths, and their stages are set in the RTL.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 28 18 18 36

   * - Ports
     - Clock
     - External delay
     - Left inside the block
   * - ``carrier_*`` input
     - ``clk_core``
     - 400 ps
     - T - 430 ps to the input registers at the west edge (570 ps at 1.0 ns, 403 ps at 0.833 ns)
   * - ``elem_*`` output
     - ``clk_core``
     - 500 ps
     - T - 530 ps from the clock pin through the output registers at the east edge (470 ps at 1.0 ns, 303 ps at
       0.833 ns)
   * - ``apb_*`` input
     - ``clk_apb``
     - 2.0 ns
     - 2.8 ns
   * - ``apb_*`` output
     - ``clk_apb``
     - 2.5 ns
     - 2.3 ns, every output straight from a flop

What is left inside the block is the period less the external delay and the setup uncertainty. The external delays
stay in ps at every core period and take a larger share of a shorter one. At 0.833 ns the carrier inputs leave
433 ps of the period and the element outputs 333 ps, before the uncertainty.

Synthesis and closure use RVT, LVT and SLVT cells, with RVT first so that flops and clock buffers are RVT. A recovery
stage on the routed database then swaps cells to a higher threshold in slack order until SLVT is at most 28% and RVT
at least 30% of the standard cells (tap, fill and decap cells aside), with every timing target still met. The
project's own script reports the mix.


Verification
------------

The bit-exact model follows the *Arithmetic* and *Framing* sections. The self-checking top-level testbench compares
every frame at every enabled port with it. Its runs are listed in *Testbench*, section *Runs*, and all twelve pass in
the simulator on the RTL at ``LANES`` = 10 with the project's own macro models. The sustained workload run
(``test=workload``, eight ports over all lanes) prints these figures.

.. list-table::
   :header-rows: 1
   :widths: 32 40 14 14

   * - Line
     - Meaning
     - Goal
     - Workload run
   * - ``FIGURE frame_cycles N``
     - longest interval between successive frame marks at any enabled port, in the sustained window
     - exactly 256
     - 256
   * - ``FIGURE valid_pct N``
     - share of cycles in the sustained window with a valid bin at every enabled port
     - 100
     - 100
   * - ``FIGURE latency_cycles N``
     - longest latency of any frame at any port
     - at most 560
     - 528
   * - ``FIGURE latency_spread_cycles N``
     - largest latency difference between ports for one frame
     - 0
     - 0


RTL freeze
----------

The RTL is frozen at ``LANES`` = 10, with the outline of the *Floorplan* section, since the first whole sign-off
that passed (run r05). Every later RTL change needs a reason from a report, a review or a failing test, written in
its commit, and the outline stays as frozen, so that the utilization is reported against it and no longer sets it.
