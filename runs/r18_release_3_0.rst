r18 and r19: release 3.0, the compact outline
=============================================

Release 3.0 is release 1.2's RTL laid out anew at 1.0 ns and 70% utilization on an outline of its own. Run r18 built
it from commit 15528d2 (``make release-3.0`` after ``make final release release-1.2 release-2.0``, in the
developer build), judged its placement and global route, and recorded it with ``signoff run signoff/tbf_3_0.toml
--record`` in a copy of that build. Run r19 is the proof from a clean clone of 1d5953e beside the locked limits.

r18: outline
------------

The floorplan script sized the core from the first synthesis at 1.0 ns (best of four builds, 43,996 cells). With the
keep-out given as 44.388 x 39.690 um, it read:

.. code-block:: text

   outline for 70%: 391 rows by 2925 sites, core 157.950 x 105.570 um, die 17248.7 um2
   pins: every edge in the order of build/tbf/metal/final/tbf.def
   keep-out 44.388 x 39.690 um (1761.8 um2) from 114.642 66.960
   scan netlist cells 7003.5 um2, macros 3437.3 um2, taps 80.2 um2, worst tap distance 24.95 um
   utilization 70.01% of the core less the keep-out, 63.10% as sign-off reads it (taps on the whole core)

These 391 rows and 2,925 sites were then written into ``flow/release_3_0.tcl`` as the frozen outline. The first
floorplan stopped on the pin order of the west edge (``the pins of the west edge are not in the order of ...``),
because the script had reversed the carrier group for a pin placer that it took to fill the west edge from the
north. The pin placer fills it from the south, as the east edge, and the reversal was dropped. The floorplan check
passed from then on, with the keep-out read from the settings.

r18: placement and global route
-------------------------------

One outline was tried, 70% at a target density of 0.78. Placement read:

.. code-block:: text

   row fill: 7003.6 um2 of movable cells in 10836.4 um2 of rows less taps, 64.6%, target density 0.78
   spares: 64 kits by logic density, 8 beside the APB and status registers

Global placement ended with an overflow of 0.0986, the share of cell area still above the target density. No kit
lies in the southwest corner, west of the slope table and below the input buffer. Timing at detailed placement,
with ideal clocks and placement estimates, missed by 78.5 ps on four endpoints of the eighth-turn rotation before
stage 6 (``u_fft.u_rotate6.re_saved``). The tree stage's repair closed them (412 cells for setup, 1,357 hold
buffers) and the global route started at +34.0 ps. Its first routes were 3,514 tracks short on 1,952 gcell edges,
the later rounds brought that down to one track on one edge, and no overflow was left after the third. The
router's tightest area, (62.7, 95.8) to (65.0, 98.0) um, was filled to 101% of what detailed routing can fill, and
no part of the die was above 100%. The repair after the global route added 274 cells, and the flow then read a
setup slack of +34.7 ps and a hold slack of +9.9 ps. The placer's and the router's own lines are kept with the tools
(*Log excerpts*, section *r18: release 3.0*).

The router names only its one tightest area, so ``make congestion-3.0`` draws a map from the global route's guides
(``runs/r18_congestion_3_0.png``). It counts each net once in every gcell and layer that its guides cross, against
the tracks that blockages and supply wiring leave, and its percentages are not the router's share of what detailed
routing can fill. The same map of release 1.0's global route (``make congestion``), whose outline and placement
releases 1.1 and 1.2 keep, stands beside it:

=================================== ================================= =================================
Global route                        Release 1.0 outline (1.2's)       Release 3.0
=================================== ================================= =================================
Router's tightest area              98%, (50.2, 2.3), south edge by   101%, (62.7, 95.8), north band
                                    the slope table                   over the stage-2 delay macro
Map, worst 2.3 um window            67% (M2 to M7), 102% on M2, M4    81% (M2 to M7), 93% on M2, M4
                                    and M6 at the slope table         and M6 by the stage-2 delay macro
Southwest corner, worst and mean    64%, 12% over 2,495 um2           69%, 19% over 1,433 um2
Crossbar, worst and mean            72%, 30%                          76%, 35%
Overflow                            0                                 0
Setup at SS, after repair           +29.7 ps                          +34.7 ps
=================================== ================================= =================================

The southwest corner was the block's tightest spot, 94% in r02 and 103% in the 0.833 ns trial r12 by the router's
figure. At 70% it keeps 1,433 um2 against 2,495, but the APB and scan pins now lie east of the slope table beside the
clock pins (x 64.380 to 75.996 um) and no spare kit stands in it, so the router's tightest area moved to the north
band and the corner reads 69% at worst on the map. The warmest spot of the map is east of the slope table, where
the APB logic, the slope table's pins and the lanes meet (81% over a 2.3 um window at (59.3, 20.5)). M5 to M7 route
over the slope table, which blocks M1 to M4 only: a count over the final DEF found 69 M5, 125 M6 and 39 M7 wire
segments, 1,449 um in all, across its outline (a probe, not committed). The picture of the routed layout is
``runs/r18_routed_3_0.png``.

With no overflow and timing met at global route, the outline was frozen and routed. The flow read +32.5 ps setup and
+9.1 ps hold after detailed routing and its ECO, with no router violation.

r18: record
-----------

``signoff run signoff/tbf_3_0.toml --record`` passed 29 checks, wrote release 3.0's 17 rows into
``runs/signoff.csv`` and failed the faults check on one item:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 186 s
   PASS  slack        42 of 42 items passed, 488 s
   PASS  ir           2 of 2 items passed, 1036 s
   ERROR faults       4 of 5 items passed, 227 s
           error wide_outline_3_0: the command fails without the fault: make[1]: *** [tools/checks.mk:64: utilization] Error 1
   N/A   record       17 figures were written to runs/signoff.csv, not compared

The fault's copy of the project lacked the scan-insert and detailed-placement DEFs, which the utilization check reads
without rebuilding them. Both placement faults of release 3.0 now list them under ``needs``, as release 2.0's do
(1d5953e). The five faults that sign-off plants only under ``--release`` were planted by hand in copies of release
3.0's check netlist and DEF, and each printed its configured message (``0 scan inputs after``, ``holds the bits of
chain 9 position 100: miss``, ``elem_valid running: unknown in 2164, wrong in 0 of 2164 cycles: miss``,
``elem_valid with the core reset alone from X: unknown in 1, wrong in 0 of 38 cycles: miss`` and ``(at most 28%):
miss`` at 31.18% SLVT). The wide-outline fault read 65.04% against the 70% target in a scratch copy.

The own checks passed on r18's database (``make own-checks-3.0``): 16 chains of at most 513 flops with a spread of 1,
the reset check, Vt mix 6.78% SLVT and 73.20% RVT, utilization 70.01%, and ``clk_core`` skew 15.4 ps at SS and
10.7 ps at FF, at most 30 ps. The skew check was seen to fail at a limit of 12 ps, on a clock that the report lacks
and on a line that it cannot read. The hand-off views read back at 1.0 ns (``make handoff-3.0``). The flow's own drop
analysis (``make ir-drop-3.0``) read 0.62% on VSS and 0.42% on VDD with 3 mW a macro, at the 32x46 register file of
FFT stage 3, and 2.76 mV at the worst cell rail.

r19: clean clone
----------------

From a clean clone of 1d5953e (the last commit that changes a layout or a sign-off configuration) beside the locked
limits, in an empty build folder, ``make signoff`` rebuilt all five layouts, the four earlier final DEFs byte for
byte (1.0 b9362644..., 1.1 217489e8..., 1.2 b2552321..., 2.0 96ba977c...) and release 3.0's as r18's
(81c2917d...). It gave SIGNOFF PASS for release 2.0 and for release 3.0, 31 checks each, with every own check
(404 pass lines, no miss) and every hand-off read-back of both releases passing, in 77 minutes. Release 3.0's run
caught its five placement and database faults and compared its record (19 of 19). On the same build, ``signoff run
... --release`` gave, one run at a time:

================ ================ ====== ============= ========
Release          Configuration    Checks Faults        Minutes
================ ================ ====== ============= ========
3.0              tbf_3_0.toml     31     10 of 10      25
2.0              tbf_2_0.toml     31     10 of 10      25
1.2              tbf.toml         31     9 of 9        27
1.1              tbf_1_1.toml     31     9 of 9        26
1.0              tbf_1_0.toml     30     9 of 9        20
================ ================ ====== ============= ========

Each ended with SIGNOFF PASS and nothing pending (``runs/r19_release_excerpt.txt``). Mutants read 28 of 30 and 19
of 20 in control logic in both whole runs and in the ``--release`` runs of 3.0 and 2.0, and coverage 851 of 851 lines
and 359 of 359 branches. CI (``.ci/run`` on a clean clone, empty ``HOME``) failed one step on fc00e4b: the floorplan
check of release 3.0's global placement found 23 cells across the keep-out's edge, which legalization moves out.
The check now runs on the detailed placement (7a80dfd), and CI on 7a80dfd passed all 14 steps in 9 minutes 39
seconds. The commits after 1d5953e change CI's steps, make's target list, documents and records, and no layout.

Release 3.0 against release 1.2
-------------------------------

Sign-off figures at SS in func unless noted. Release 1.2's are from r11 (the same layout in r13 to r17).

=================================== ============================ ============================
Figure                              Release 1.2                  Release 3.0 (r18)
=================================== ============================ ============================
Die area                            21,786.5 um2                 17,248.7 um2 (-20.8%)
Utilization, floorplan (kits        54.02% (no kits)             70.01% (72 kits)
counted)
Wire length                         214,376 um                   204,661 um
Setup, func                         +49.1 ps                     +45.6 ps
Setup, shift                        +621.5 ps                    +736.8 ps
Hold at SS, FF                      +30.3 ps, +9.7 ps            +36.9 ps, +9.4 ps
Element outputs, carrier inputs     +281.0 ps, +339.5 ps         +292.8 ps, +378.5 ps
APB inputs, outputs                 +1826 ps, +2084 ps           +1946.4 ps, +2071.8 ps
Vt mix (SLVT, LVT, RVT of cells)    3.27%, 10.28%, 86.45%        6.78%, 20.02%, 73.20%
Power at TT, workload               74.95 mW                     75.39 mW
 macros, clock, logic, leakage      54.21, 4.06, 16.68, 0.93 mW  54.21, 4.38, 16.80, 0.95 mW
Worst rail, sign-off, 3 mW          2.08% (VSS)                  1.58% (VSS), 1.45% (VDD)
Worst rail, flow analysis, 3 mW     0.75% (VSS)                  0.62% (VSS)
clk_core insertion at SS, skew      209.6 ps, 23.2 ps            218.8 ps, 15.4 ps
Synthesized cells                   44,095                       43,989
Placed cells, cell area             51,073, 7,549.9 um2          49,466, 7,457.9 um2
Hold buffers                        1,987                        1,631
Ports, pin order                    (reference)                  0 changes, 0 changes
Coverage, mutants                   100%, 100%; 28/30, 19/20     100%, 100%; 28/30, 19/20
=================================== ============================ ============================

The worst setup path is a weight lane's accumulator (``u_weight_gen.g_lane[9].u_lane.slope_q[0]`` to
``accumulator[13]``, 15 cells), then the twiddle rotations of stages 4 and 7 and the rotator trees at 52 to 57 ps.
The element outputs and the carrier inputs gained 12 and 39 ps, because their registers lie closer to the pins. The
Vt mix holds more SLVT and LVT cells than release 1.2's, which recovery left where the denser placement took them
for timing, well within 28% SLVT and 30% RVT. The drop fell on both rails: the worst is still set by the stacks of
the 32x46 register file, and two of its three VSS straps keep their stacks (the westmost lies across the macro's
edge, where the grid removed 11 stacks). The cell rails read 2.76 mV at worst in the flow's analysis.

Not checked
-----------

* The congestion map is the project's own count of the router's guides, not the router's measure, and r12's 103% and
  r02's 94% are router figures of other layouts. Only one outline was tried, so no outline nearer the 17,600 um2 cap
  was judged.
* The power grid left 61 M4 to M9 stacks out under the VSS strap on the slope table's west edge and removed 11 at the
  32x46 register file's west edge, both where a strap lies across a macro's edge. Sign-off's grid and drop checks
  pass, and the macros were not moved off the straps.
* SRAM figures rest on typical-only models.
