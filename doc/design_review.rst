alresford-tbf design review
===========================

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the
plan. They worked concrete cases through it and reported faults that they could show. Findings R1 to R10 came from
that review. Cases C1 to C6 came from a second review of the changed architecture. Every finding changed the plan,
and the specification and the interface document state the result. Row V1 is a fault that the top-level testbench
found in the RTL against a rule of the interface. It is kept here because its fix changed how a unit meets that rule.
Cases L1 to L6 came from a review of the release 1.1 change (the link test pattern and its ECO on the routed
database of release 1.0), held before its RTL was written. Cases M1 to M5 came from a review of the release 1.2
change (saturating error counters and the new ID as a metal-only ECO on release 1.1's spares), which read the
requirements, the specification change and the spare plan net by net before the RTL was committed, and evaluated
the planned gates against the release 1.1 netlist. Cases G1 to G4 came from a review of the plan for release 2.0, the
1.2 GHz speed grade, which read the requirements, the locked limits, the trial layout at 0.833 ns and the
specification. The findings of the review of the compact-outline plan for release 3.0 are listed in a
table of their own under *Compact outline*, because that review labelled them C1 to C6 as well. Cases P1 to P4 came
from a review of the power-recovery plan for release 3.1 and are listed under *Power recovery*. Cases S1 to S5 came
from a review of the plan for release 4.0, the 1.2 GHz part on the compact outline, and are listed under *1.2 GHz on
the compact outline*.

Testbench runs are named as the testbench names them (``test=NAME``), and all thirteen pass on the release 1.2 RTL
at ``LANES`` = 10. ``test=framing`` is no longer in the sign-off's list of runs, because ``test=error_counts`` runs
its case whole before its own program, so every check that names ``test=framing`` also runs there.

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
     - The read of the next frame's group-0 word commits the bank, 3 cycles after ``ahead_first``, the bank travels
       with the word, and a later request waits one frame.
     - ``test=swap``: a swap requested before traffic, then requests written 200 and 28 cycles before and 8 cycles
       after a frame's bin 0 at the pins, so before, at and after its group-0 read, every frame bit-exact and from one
       bank
   * - R2
     - A register on each side of a delay macro made the stage 1 loop 130 cycles instead of 128 (66 and 34 for the
       other macro stages), so every bin was wrong.
     - high
     - Each loop, registers included, is exactly 128, 64 or 32 cycles, and the read address runs three ahead of the
       write address.
     - ``test=workload``, tones and impulses bit-exact at every port. A loop of the wrong length fails every bin. The
       testbench has no assertion on the loop length.
   * - R3
     - A reset of one domain left the core's configuration and the APB registers different, and nothing resent them.
     - high
     - The APB registers are the only copy, their snapshot is sent continuously, the ports stay disabled after a core
       reset until a snapshot and a frame boundary, and a sticky flag records each core reset.
     - ``test=core_reset`` (4-cycle core reset in mid-traffic, registers, sticky flag and frames afterwards) and
       ``test=apb_reset`` (APB reset in mid-traffic, defaults, ports disabled and enabled again)
   * - R4
     - A write in the two cycles after ``rst_apb_n`` rose completed with ``apb_pready`` high and was lost, and the
       core's release was seen late on the APB side.
     - high
     - ``apb_pready`` is low while the APB domain's synchronized reset is asserted, and a slope access in the core's
       release window ends with an error.
     - ``test=apb_reset`` (a MAP write in the first cycle after the reset waits, then completes), ``test=core_reset``
       (a slope read in the first cycle after the reset ends with an error) and ``test=slope_abort`` (a STATUS read in
       the first cycle after a core reset answers without a wait state)
   * - R5
     - A core reset of 3.5 ns during a slope write let the core write the entry after the APB side had ended the
       transfer with an error, and a stale acknowledge could complete the next request.
     - medium
     - After its reset the core acts on a request only after seeing it low, the APB side waits for the acknowledge to
       fall, the core holds its in-reset flag 16 cycles past its release, and a write ended by a core reset may have
       been applied.
     - ``test=slope_abort``: a 4-cycle core reset during a slope write, then a read-back that accepts either value and a
       further write that must complete
   * - R6
     - Re-anchoring the slot schedule at a late strobe put a write on a read slot and lost a pair, and an early strobe
       started a second frame inside the first.
     - medium
     - The slot schedule runs free, slot 0 and the spare slot 2 write a waiting pair, and every unit after the
       buffer runs on tags.
     - ``test=framing``: strobes early and late by 1 to 4 cycles, a missing strobe and a broken rate, counters against
       the model and no unknown control output
   * - R7
     - A table at whole steps needs a 257th entry for cos(0) = 127, and its fold is one step off at phase 255.
     - medium
     - The table is sampled at half steps, which folds exactly.
     - ``test=phases``: phases 0, 255, 256, 511, 512, 767 and 768 on every lane, bit-exact
   * - R8
     - 54% over the core less the keep-out reads as about 50% in sign-off, which divides by the whole core.
     - medium
     - Utilization is defined over the core less the keep-out, the floorplan script measures it, and the documents
       give both figures.
     - CI floorplan check on the placed design, seen to fail on a DEF with a wrong die outline and on a moved pin.
   * - R9
     - A register beside a macro launches with about 34 ps at FF against 55 ps of derated macro hold, so about 1,000
       macro inputs fail hold without repair.
     - medium
     - At least 5 um of rows along each macro pin edge, and the hold buffers counted in the cells and utilization.
     - runs r04 and r05: hold at FF met on all 756 timed macro inputs (worst +14.4 ps in r04), with 1,880 hold
       buffers in r04 and 1,987 in r05; sign-off hold slack +9.7 ps in r05
   * - R10
     - Stock M5 and M6 straps took signal layers, and M6 runs parallel to the macros' M4 supply pins and cannot join
       them.
     - medium
     - Straps on M8 and M9 only, with via stacks from the M1 and M2 rails and the macro M4 pins to the vertical M9
       straps.
     - run r04 read 4.3% at the 32x46 register file with a 4.8 um M9 pitch; run r05, with 2.4 um, reads 2.08%,
       and sign-off's routing and DRC checks pass with no violation
   * - C1
     - A frame whose strobe came early started late, after the frame in progress, so its latency exceeded the fixed
       figure and could pass 560 cycles.
     - high
     - The frame is dropped and counted when its strobe comes less than 256 cycles after the strobe of the last frame
       started, and a frame never starts late.
     - ``test=framing``: dropped frames counted against the model, every other frame bit-exact at 528 cycles
   * - C2
     - A reorder read start of 225 or 226 reads a word in the cycle in which its second bin is written.
     - high
     - Reading starts 227 cycles after the first write, and the two-port models return an unknown word on a read and
       write of one address.
     - ``test=workload``, every bin bit-exact with the models that return unknown words, as in every other run
   * - C3
     - Units that advanced only on valid input held the last frame before a gap inside their delay lines until the
       next frame pushed it out.
     - high
     - The pipeline runs free with valid and frame tags, so the last frame before a gap leaves at the normal latency.
     - ``test=gap``: gaps of 100 to 600 cycles between frames, every frame at the same latency
   * - C4
     - A slope write checked against a requested bank that had not yet crossed to the core could land in the bank that
       the next frame commits.
     - high
     - A slope access waits for a snapshot acknowledged after the last CONTROL or MAP write, and the core alone checks
       the committed and requested banks in the cycle that issues the write.
     - ``test=swap``: slope writes right after a CONTROL write that requests their bank, before and during traffic,
       refused and read back unchanged
   * - C5
     - The synchronizer asserted its output asynchronously, so assertion reached the synchronous resets untimed and
       flops could leave state in different cycles.
     - medium
     - Two ordinary flops follow the two asynchronously cleared ones in each reset synchronizer, so assertion is
       synchronous and timed.
     - ``test=core_reset``, and the timing sign-off of the reset paths in run r05
   * - C6
     - The plan gave the rotator's rounding and saturation but no scale, so the model and the RTL could divide the
       25-bit product differently.
     - medium
     - Divide by 2^7, round half to even, saturate to 12 bits, so the element LSB equals the bin LSB.
     - ``test=workload``, with full-scale tones and a tone of 129 that saturate the element outputs, and
       ``test=phases``
   * - V1
     - In the first cycle of a core reset the element ports' valid and frame were low, but the crossbar's data
       registers, which have no reset, still drove a bin.
     - low
     - The synchronized reset also clears the data of both crossbar register stages, so a port drives zeros from the
       first edge at which the reset acts.
     - ``test=core_reset``, which checks that a port without a valid bin drives its data low in every cycle
   * - V2
     - After a core reset, a snapshot reaching the core 10 to 3 cycles before a frame boundary enabled the ports for
       a frame whose bank had been committed before the snapshot, so that frame was steered from bank 0, which may
       never have been written. Found by reading the RTL against the interface document.
     - medium
     - The crossbar opens the ports only at the first frame boundary whose cycle starts 16 or more core cycles
       after the rising ``clk_core`` edge at which the core takes the first snapshot, so the frame's bank was
       committed from the snapshot.
     - ``test=resets``: its last 22 steps each hold an APB reset across a core reset and end it with a CONTROL
       write that the first snapshot carries. The write moves one cycle per step, so the snapshot is taken from 2
       cycles after to 19 cycles before a frame boundary. Every frame that leaves must be bit-exact from bank 1 while
       bank 0 holds other entries. With the 15-cycle wait removed, the run failed at exactly the eight steps inside
       the window.
   * - L1
     - Every gap of the release 1.0 database holds a filler, so with every start cell fixed no new cell can be
       placed, and fill that is taken out reads as removed start cells.
     - medium
     - The patch stage removes the fill first and the final stage lays it again around the new cells. Fill has no
       function and no connection, so the frozen placement comparison leaves it out, with that reason.
     - ``[frozen]`` in the release 1.1 sign-off (run r08): no start cell moved, fill listed apart
   * - L2
     - Spare flops off the scan chains would fail the scan shift check if they were scan flops, and spare cells with
       open outputs could be swept or sized by repair.
     - medium
     - The spare flops are plain DFFHQNx1 with every input tied low, which the scan check does not count as scan
       flops, and every spare cell and its tie net are untouchable.
     - Own scan shift check on release 1.1, sign-off ``structure`` and ``equiv`` in run r08
   * - L3
     - The chains cannot all stay within one flop of each other, because the ``clk_apb`` chain holds 256 flops and
       the ``clk_core`` chains 512 or 513, and two of the new flops are on ``clk_apb``.
     - low
     - Each new flop joins one of the shortest chains of its own clock, between two flops and never at an end, so
       the core chains hold 512 or 513 flops and the ``clk_apb`` chain 258. The ECO's patch stage writes its own
       record of the chains as it leaves them, and the scan check holds the database and the netlist to that
       record rather than to the first stitch report.
     - Own scan shift check on release 1.1, flop by flop against the patch stage's record
   * - L4
     - The cones of the 192 port data registers take in the boundary, map and lane select logic, which still feeds
       unchanged registers, so a copy of whole cones duplicates it beside the crossbar, the most crowded part of the
       die. The first trial added 980 cells, removed 738 and left 10,004 router violations there.
     - low
     - The RTL keeps the steered data and the open condition of each port as nets of their own, so the existing
       select logic still serves and the patch is one choice in front of each data register: 286 cells added and
       6 removed.
     - Patch stage figures and a clean route in run r08, sign-off ``equiv`` against the new netlist
   * - L5
     - Software written for release 1.0 that writes CONTROL with bits above 8 set (0xFFFFFFFF, say) turns every port
       to pattern frames in release 1.1, with no error.
     - medium
     - The interface gives bit 9 and says that bits 31 to 10 are ignored, and the integration notes tell drivers to
       write bit 9 as 0 outside a link test and to tell the releases apart by ID.
     - ``test=link_test``: CONTROL read-back of bits 9 to 0 and pattern frames from the boundary that takes the bit
   * - L6
     - A bin counter that is cleared by the boundary, rather than reading 0 in the boundary cycle, gives 0, 0, 1 up
       to 254, and a check of bin 0 alone would pass it.
     - low
     - The counter reads 0 in the boundary cycle itself and counts from 1 after it.
     - ``test=link_test``: every bin of every pattern frame at every port against the model
   * - M1
     - The release 1.2 sources at first changed the RTL alone, so the testbench and the model still expected ID
       0x54424602 and compared ERRORS with counts cut to 8 bits, and no run brought a counter past 4 errors. A
       mutant that drops the limit would have survived.
     - medium
     - The model's counters stop at 255 and its ID is 0x54424603, and a directed run drives each error kind past
       255.
     - ``test=error_counts``, which also fails on release 1.1's RTL
   * - M2
     - The specification said that each counter spare's output crosses the 55 um from the counters to the event
       flops once more than before and that the paths hold no other logic. The loop runs north from bit 0 through
       the carry chain and the spare to the hold gate and back south, and a placement-based estimate lowered its
       setup slack at SS by 54 to 92 ps.
     - low
     - The specification states the loop as it runs, and the routed layout is timed at SS and FF with the spares'
       paths listed apart.
     - Sign-off ``slack`` in run r10, and the worst-paths report's spare table (setup 266.2 to 339.4 ps at SS,
       hold 70.3 to 108.0 ps at FF)
   * - M3
     - The ID spare's B1 term, taken from release 1.1's bit 1 logic, is not an ID or CONFIG read select. It is set
       in any transfer with ``paddr[4:3]`` at 0, writes and slope accesses included, and the function is right
       only because the load gate of ``prdata[0]`` takes read data on local reads without error. CONFIG is left
       out by ``paddr[2]``, not by its bit 0.
     - low
     - The specification says so and forbids the term's reuse as an ID select.
     - Sign-off ``equiv`` and ``rtl`` against the patched RTL in run r10, and the review's evaluation of
       ``prdata[0]`` over every combination of its 19 control inputs against the patched RTL
   * - M4
     - The interface described a counter at 254 that sees events in consecutive cycles, which no input can cause:
       rate and cadence errors come at most every other cycle and missing strobes at most once in 128 samples.
     - low
     - The interface gives the case that inputs can reach: 254, then one event, then 255 held.
     - ``test=error_counts``
   * - M5
     - The integration notes and README still described release 1.1, while software must learn the new ID, that
       255 means 255 or more, and that only a core reset clears a count, so differences modulo 256 no longer work.
     - low
     - The integration notes gain a release 1.2 section with these points, the spares left and the masks changed.
     - *alresford-tbf integration notes*, section *Release 1.2*
   * - G1
     - Release 2.0 could be signed off at 1.0 ns. The constraints took the core period from an environment setting
       that ``make signoff`` cleared, and the limits bound the period at 1.0 ns only, so a 1.0 ns layout with a
       1.0 ns design description would pass as release 2.0.
     - high
     - Committed files fix the period: ``design.json`` gives ``clk_core`` 0.833 ns, ``constraints/func_2_0.sdc``
       sets 833 ps, and ``constraints/func.sdc`` no longer reads the environment. ``signoff/tbf_2_0.toml`` has a
       goal of ``period_ns`` at most 0.8333.
     - The release 2.0 sign-off reads ``period_ns=0.833`` (run r15). The same configuration with release 1.2's
       layout, design description and constraints fails its ``period_ns`` goal at 1.0 (run r14,
       ``runs/r14_release_2_0.rst``)
   * - G2
     - The drop grows with the 1.2 GHz currents while sign-off judges it with the 1.0 GHz figure of 3 mW a
       macro, so the block's worst rail could pass sign-off and still take more than its 2.1% share of the 3%.
     - medium
     - The flow's own drop analysis (``make ir-drop``) runs at 3.6 mW a macro and the workload's activity at
       0.833 ns beside sign-off's figure. The worst rail was VSS at the 32x46 register file's stacks, each with
       one V5 cut, so release 2.0 sets a second V5 cut in every macro stack, with the M9 straps and pitch kept.
     - Sign-off ``ir`` read 2.34% with one cut (run r14) and 1.81% with two (run r15), and ``make ir-drop`` on
       release 2.0's final database reads 0.69% at 3.6 mW a macro (run r15)
   * - G3
     - The 72 spare kits in the base placement add about 55 um2, and the trial's netlist at 833 ps already read
       54.73%, so utilization would leave the band of 54% plus or minus one point.
     - medium
     - Synthesis keeps the best of four builds, 47 um2 smaller at 833 ps, and the scan stage adds the kits before
       utilization is taken: 54.78% with them.
     - The floorplan check and ``make utilization-2.0`` on release 2.0's placed design, kits included (run r15)
   * - G4
     - An RTL remedy written into the head would change release 1.2's sources and break the rebuild of the earlier
       releases.
     - medium
     - No RTL remedy was needed: release 2.0 met timing with release 1.2's RTL, so the head keeps one set of
       sources. A remedy would be a patch taken back to derive release 1.2, as the earlier releases are derived.
     - Releases 1.0, 1.1 and 1.2 rebuilt byte for byte from the head after the change, each with SIGNOFF PASS under
       ``--release`` (run r16)


Compact outline
---------------

The plan for release 3.0, release 1.2's block laid out anew at 70% utilization on a smaller outline, was reviewed
against the requirements, the locked limits, the floorplan script, the settings and release 2.0's sign-off
configuration. The review ran nothing. Each finding changed the plan and needed the run named in its last column.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The pin placer orders the carrier pins and the clock and reset pins by the netlist, so a new netlist would
       change the pin order against release 1.2. Copying release 1.2's pin shapes, as release 2.0 does, cannot
       serve a die 19 um narrower.
     - high
     - The floorplan script reads the order of every edge from release 1.2's final DEF and places every group
       (carrier, element, APB and scan, clocks and resets) as an ordered group in it, and stops when a placed edge
       differs.
     - The frozen check of ports and pin order against release 1.2 with 0 changes on the first floorplan (the
       script's own check, run r18, after it stopped once on a reversed west edge) and at sign-off (runs r18 and r19)
   * - C2
     - Global placement's stock target density of 0.65 lies below the fill of about 65% that the movable cells
       take of the rows left at 70%, so placement would stop or leave no room to spread.
     - high
     - The placement stage reports the row fill with halos and taps counted and stops when the density lies
       below it. Release 3.0 sets 0.78 against a fill of 64.6%, which reached 68.8% in the final layout.
     - The first global placement and global route of release 3.0: overflow 0.0986 at the end of placement, no
       global-route overflow, setup +34.7 ps (run r18, ``runs/r18_release_3_0.rst``)
   * - C3
     - The floorplan script and the floorplan check cut the keep-out as a quarter of the sites by a third of the
       rows, so on the compact outline the core would be sized too dense and the check could not see the strips
       between that keep-out and the PLL's.
     - medium
     - The keep-out is given once in um in the release's settings. The floorplan script sizes the core as the
       occupied area over the utilization plus the keep-out, and the floorplan script, the floorplan check, the
       utilization check and the hand-off read-back read the same keep-out, which must cover the quarter by the
       third.
     - The floorplan check on release 3.0's placed design (70.01%, keep-out 44.388 x 39.690 um), and the fault
       ``keepout_quarter`` of ``signoff/tbf_3_0.toml``, a layout with the keep-out cut to the quarter by the
       third, which the check fails with ``no routing blockage over the keep-out on M1`` (run r18)
   * - C4
     - The southwest corner, where the APB and scan pins meet the slope table, was the block's tightest routing
       spot (94% in r02, 103% in r12), and at 70% it loses about 40% of its area.
     - medium
     - The APB and scan group may run east along the south edge to the clock pins, the corner's spare kits go to
       other rows, and M5 to M7 route over the slope table.
     - The first global route of release 3.0: the router's tightest area moved to the north band (101%), the
       project's congestion map reads 69% at worst in the corner against 64% on release 1.2's outline, the pins
       lie east of the slope table and no kit stands in the corner (run r18)
   * - C5
     - A die-area cap of 17,750 um2 corresponds to 68.3% at the estimated occupied area, outside the band of 70%
       plus or minus one point.
     - low
     - ``signoff/tbf_3_0.toml`` holds ``die_area_um2`` to at most 17,600 um2, and the floorplan check holds the
       band.
     - Release 3.0's sign-off reads ``die_area_um2`` 17,249 within the goal (runs r18 and r19)
   * - C6
     - The rail part of the drop was understated for the smaller row area.
     - low
     - The specification derives the rail part again from the measured rows of release 3.0 (0.98 mV).
     - Sign-off's drop on release 3.0's final layout, 1.58% on VSS and 1.45% on VDD with 3 mW a macro (runs
       r18 and r19)


Power recovery
--------------

The plan for release 3.1, release 3.0's block with six idle macro clock pins gated by their access enables, was
reviewed against the requirements, the whole plan, the macro wrappers, the reorder, the input buffer, the slope table,
the Liberty views of the macros and of the kit's clock gates, and sign-off's rules. The review ran nothing. It traced
the gated accesses of the three units, the slope table's read-modify-write beside group reads one to three cycles
later among them, a core reset in mid-frame, the first access after a reset, unknown values from power-up, scan shift
and the return to functional mode, and found no difference from release 3.0 in them. Each finding changed the plan
and needs the run named in its last column.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Each gated net has one sink, the macro's 25 fF clock pin, and the tree builder builds nothing below a net with
       one sink. The block's gate cell, ICGx1, drives that pin with about 220 ps of transition at TT and 360 ps at SS,
       against sign-off's clock-pin slew limit of 60 ps at TT. Balanced as a register's clock pin, the gate also
       makes the macro clock arrive about 75 ps after the registers at FF, which fails hold at about 600 macro inputs.
     - high
     - Each gate is ``tbf_macro_clock_gate``, the kit's ICGx8DC, which could drive the pin and its wire (about 28 fF)
       with about 34 ps at TT and 55 ps at SS. In the layout each gate drives its pin itself: the pins see 29.1 to
       30.3 ps of slew at SS. The skew target of 30 ps covers the macro clock pins with the registers, and what
       remains is met as macro-input hold (worst slack +14.5 ps). That hold took buffers: 1,246 of the layout's 2,140
       hold buffers have a macro input among their endpoints (run r24).
     - Release 3.1's sign-off timing and clock slew, hold at SS and FF, the project's clock report of slew and
       arrival at every macro clock pin against its registers, and the skew check with the macro pins counted at
       30 ps, which reads 18.3 ps at SS (run r24)
   * - P2
     - ``tbf_sram_tp_128x64`` serves both reorder macros and FFT stage 1's delay. Gates inside it would also gate
       stage 1 with an enable that is set in every cycle, put two gates on the FFT's longest feedback loop and need
       ``scan_en`` through the FFT.
     - medium
     - The reorder takes a gated wrapper of its own, ``tbf_sram_tp_128x64_gated``, and stage 1's wrapper and the
       FFT's ports stay unchanged.
     - The check of the macro clock gates on release 3.1's netlist: exactly six, each enabled by its macro's enable,
       and none on the stage 1 to 3 delays (run r20)
   * - P3
     - The design descriptions of releases 1.2, 2.0 and 3.0 named ``rtl/``. With the gates in ``rtl/``, sign-off's
       equivalence would compare each of their ungated netlists with gated RTL and fail, and release 3.1 could not
       take release 2.0's description, whose workload runs at 0.833 ns against a 1,000 ps constraint.
     - medium
     - Releases 1.2, 2.0 and 3.0 are built from the head's sources with the gates taken back
       (``eco/macro_clock_gates.patch``), and their descriptions (``eco/design_1_2.json``, ``eco/design_2_0.json``)
       name those sources. Release 3.1 has its own description at 1.0 ns, ``design.json``, which names ``rtl/``.
     - All six releases under ``--release`` on one build (run r20)
   * - P4
     - Sign-off's power covers the whole workload run, whose first part loads 160 slope entries before the carrier
       starts, so idle cycles count and the gates save a little more than the full-rate estimate. Nothing fails.
     - low
     - The specification states it, and the goal of 67.8 mW stays, set from the full-rate estimate.
     - Release 3.1's sign-off power at TT, with the macros' part and each gated macro's power from the power report
       beside the estimate (run r24). The gates saved 13.49 mW of the macros' own power against the 9.91 mW
       estimate.


1.2 GHz on the compact outline
------------------------------

The plan for release 4.0, release 3.1's block laid out anew at 0.833 ns on release 3.0's frozen outline, was reviewed
against the requirements, the whole plan and the measured figures of releases 2.0, 3.0 and 3.1 in their run records,
sign-off records, sign-off configurations, specification and integration notes. The review recomputed the plan's
budgets from those figures, and each finding was checked against the same files. Each finding changed the plan and
needed the run named in its last column.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The integration notes of releases 3.0 and 3.1 let the chip's grid drop 3% less the block's own figure, 1.38%
       on VDD beside release 3.1's 1.62%. From 1.0 to 1.2 GHz sign-off's drop grew by a factor of about 1.125 on the
       large outline, and 3.6 mW a macro adds about 6.5%, so release 4.0 would read about 1.82% on VDD at 3 mW and
       1.94% at 3.6 mW, and a chip built to release 3.1's notes would see 3.2%. The flow's analysis read 0.69% on
       release 2.0 where sign-off read 1.93% at 3.6 mW a macro, so a bound of 2.1% on the flow's figure would pass a
       layout far above it.
     - high
     - Release 4.0's sign-off drop at 3.6 mW a macro, its full-rate power, is held to 2.1% per rail by a probe of
       sign-off's drop check (``make drop-probe-4.0``, which ``make signoff`` runs). The integration notes of releases
       3.0, 3.1 and 4.0 give one split for the compact footprint, 2.1% for the block and 0.9% for the chip's grid per
       rail, and hold each release's sign-off drop at its full-rate macro power to 2.1%. The grid is strengthened
       below M9 if the probe reads above 2.1%.
     - Release 4.0's sign-off reads 1.83% on VDD and 1.24% on VSS at 3 mW a macro, and the probe reads 1.94%
       and 1.31% at 3.6 mW on the final layout (run r24). *alresford-tbf integration notes*, sections
       *Release 3.0*, *Release 3.1* and *Release 4.0*, give the split, with releases 3.0 and 3.1 at 1.58% and 1.62%
   * - S2
     - Release 4.0 starts from release 3.1's settings, whose floorplan check holds 70% within one point. Release
       2.0's netlist at 833 ps and the macros, 10,616 um2, give about 71.2% of the frozen outline's 14,913 um2
       outside the keep-out, so CI's first placement of release 4.0 would fail. With the band removed, the outline
       fault planted from release 3.1 (``target 70% within 1 point: miss``) would no longer be caught, and
       sign-off's fault check would fail.
     - high
     - Release 4.0's target is read from its first synthesis at 833 ps on the frozen outline (71.34%, run r21) and
       written into its settings and the specification as 71% within one point, with the hold buffers reported apart
       in the placed design's figure. The floorplan check, the utilization check and the planted outline fault hold to
       it.
     - CI's floorplan check of release 4.0 passes at 71.32%, and the planted outline fault reads
       ``(target 71% within 1 point): miss`` (run r24)
   * - S3
     - Detailed routing was to start with setup within 5% of 833 ps after global route, so a layout at -41.7 ps
       could enter it. Detailed routing has moved setup by -2.2 ps (release 3.0), +12.1 ps (release 3.1) and
       +15.1 ps (run r12) on this block, so such a layout would end at about -44 to -27 ps.
     - medium
     - Detailed routing starts only when setup is met at SS after the repair at global route, as in release 3.0.
     - Release 4.0's detailed routing started at +18.6 ps after the repair at global route, with no global-route
       overflow (run r24)
   * - S4
     - The chain bound of 513 flops comes from 7,691 ``clk_core`` flops in 15 chains, so only four more flops fit,
       and duplicating the weight registers would add about 160. Written into ``rtl/``, a duplication would also
       rebuild release 3.1 differently.
     - medium
     - Each release's chain bound is derived from its own ``clk_core`` flops over the 15 chains, rounded up, and a
       duplication or RTL change for release 4.0 is a patch that releases 1.0 to 3.1 do not take. No duplication was
       needed, and release 4.0 adds no flop.
     - The scan shift check of release 4.0 with the bound of 513 derived from its 7,691 flops, and the final DEFs of
       the six earlier releases rebuilt byte for byte in run r21's clean clone
   * - S5
     - Run r20 reports the leakage inside the other parts, so the plan's estimate, which added 1.0 mW for it, counted
       it twice. The chip budgets its supply at a sustained carrier, where the gated macros run at their full-rate
       duty, and the plan gave it only the workload's figure.
     - low
     - The estimate is corrected to about 69.5 mW at the workload. The integration notes give the sustained
       carrier's figure, about 74.4 mW (21 + 1.2 x 44.5 mW), beside the workload's.
     - Release 4.0's sign-off power by part, 69.66 mW against the corrected 69.5 mW (run r24), and *alresford-tbf
       integration notes*, section *Release 4.0*
