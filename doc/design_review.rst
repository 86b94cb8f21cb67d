alresford-tbf design review
===========================

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the
plan. They worked concrete cases through it and reported faults that they could show. Findings R1 to R10 came from
that review. Cases C1 to C6 came from a second review of the changed architecture. Every finding changed the plan,
and the specification and the interface document state the result.

Runs marked planned have not been run yet. Testbench runs are named as the testbench names them (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Group words are read one group ahead, so a bank changed at bin 0 steered bins 0 to 15 from the old bank, and a
       swap before traffic read the unwritten bank.
     - high
     - The read of the next frame's group-0 word commits the bank, the bank travels with the word, and a later
       request waits one frame.
     - ``test=bank_swap``, with requests before, at and after that read and a swap before traffic (planned)
   * - R2
     - A register on each side of a delay macro made the stage 1 loop 130 cycles instead of 128 (66 and 34 for the
       other macro stages), so every bin was wrong.
     - high
     - Each loop, registers included, is exactly 128, 64 or 32 cycles, and the read address runs ahead by one plus the
       loop's registers.
     - ``test=workload``, tones and impulses bit-exact, with a testbench assertion on each loop's length (planned)
   * - R3
     - A reset of one domain left the core's configuration and the APB registers different, and nothing resent them.
     - high
     - The APB registers are the only copy, their snapshot is sent continuously, the ports stay disabled after a core
       reset until a snapshot and a frame boundary, and a sticky flag records each core reset.
     - ``test=core_reset`` and ``test=apb_reset``, each reset alone in mid-traffic (planned)
   * - R4
     - A write in the two cycles after ``rst_apb_n`` rose completed with ``apb_pready`` high and was lost, and the core's
       release was seen late on the APB side.
     - high
     - ``apb_pready`` is low while the APB domain's synchronized reset is asserted, and a slope access in the core's
       release window ends with an error.
     - ``test=apb_reset`` and ``test=core_reset``, an access in the first cycle after each reset ends (planned)
   * - R5
     - A core reset of 3.5 ns during a slope write let the core write the entry after the APB side had ended the
       transfer with an error, and a stale acknowledge could complete the next request.
     - medium
     - After its reset the core acts on a request only after seeing it low, the APB side waits for the acknowledge to
       fall, and a write ended by a core reset may have been applied.
     - ``test=slope_abort``, a short core reset during a slope write, then a read-back and another write (planned)
   * - R6
     - Re-anchoring the slot schedule at a late strobe put a write on a read slot and lost a pair, and an early strobe
       started a second frame inside the first.
     - medium
     - The slot schedule runs free, a pair waits for its slot, and every unit after the buffer runs on tags.
     - ``test=framing``, strobes early and late by 1 to 4 cycles, a missing strobe and a broken rate (planned)
   * - R7
     - A table at whole steps needs a 257th entry for cos(0) = 127, and its fold is one step off at phase 255.
     - medium
     - The table is sampled at half steps, which folds exactly.
     - ``test=phases``, phases 0, 255, 256, 511, 512, 767 and 768 bit-exact (planned)
   * - R8
     - 54% over the core less the keep-out reads as about 50% in sign-off, which divides by the whole core.
     - medium
     - Utilization is defined over the core less the keep-out, the floorplan script measures it, and the documents
       give both figures.
     - CI floorplan check, to be seen failing once on a wrong outline (planned)
   * - R9
     - A register beside a macro launches with about 34 ps at FF against 55 ps of derated macro hold, so about 1,000
       macro inputs fail hold without repair.
     - medium
     - At least 5 um of rows along each macro pin edge, and the hold buffers counted in the cells and utilization.
     - first full layout run: hold at FF met on every macro pin, with the hold buffer count (planned)
   * - R10
     - Stock M5 and M6 straps took signal layers, and M6 runs parallel to the macros' M4 supply pins and cannot join
       them.
     - medium
     - Straps on M8 and M9 only, with via stacks from the M1 and M2 rails and the macro M4 pins to the vertical M9
       straps.
     - first full layout run: static IR drop within 3% per rail and no router violation at the stacks (planned)
   * - C1
     - A frame whose strobe came early started late, after the frame in progress, so its latency exceeded the fixed
       figure and could pass 560 cycles.
     - high
     - The frame is dropped and counted when its fixed start falls inside the previous frame's read, and a frame never
       starts late.
     - ``test=framing``, dropped frames counted and the rest bit-exact at the fixed latency (planned)
   * - C2
     - A reorder read start of 225 or 226 reads a word in the cycle in which its second bin is written.
     - high
     - Reading starts 227 cycles after the first write, and the two-port models return an unknown word on a read and
       write of one address.
     - ``test=workload``, every bin bit-exact with the models that return unknown words (planned)
   * - C3
     - Units that advanced only on valid input held the last frame before a gap inside their delay lines until the
       next frame pushed it out.
     - high
     - The pipeline runs free with valid, first and index tags, so the last frame before a gap leaves at the normal
       latency.
     - ``test=gap``, gaps of 100 to 600 cycles between frames (planned)
   * - C4
     - A slope write checked against a requested bank that had not yet crossed to the core could land in the bank that
       the next frame commits.
     - high
     - A slope access waits for a snapshot acknowledged after the last CONTROL write, and the core alone checks the
       committed and requested banks in the cycle that commits the write.
     - ``test=bank_swap``, a slope write right after a CONTROL write that requests its bank (planned)
   * - C5
     - The synchronizer asserted its output asynchronously, so assertion reached the synchronous resets untimed and
       flops could leave state in different cycles.
     - medium
     - Two ordinary flops follow the two asynchronously cleared ones, so assertion is synchronous and timed.
     - ``test=core_reset`` and the timing sign-off of the reset paths (planned)
   * - C6
     - The plan gave the rotator's rounding and saturation but no scale, so the model and the RTL could divide the
       25-bit product differently.
     - medium
     - Divide by 2^7, round half to even, saturate to 12 bits, so the element LSB equals the bin LSB.
     - ``test=workload``, including a full-scale tone that saturates the outputs, and ``test=phases`` (planned)
