r20: release 3.1, power recovery
================================

Release 3.1 is release 3.0 with the six macro clock pins that are idle part of the time gated by their access
enables (design commit 1309d26), laid out anew at 1.0 ns on release 3.0's outline, keep-out, pins and macro plan
(settings 4cf1887). Run r20 built it in the developer build and recorded it with ``signoff run signoff/tbf_3_1.toml
--record`` in a copy of that build at 7b2756b. The proof of all six releases ran from a clean clone of cd07329, the
commit that adds the record, beside the locked limits.

Sources and the earlier releases
--------------------------------

The gates are in ``rtl/``, so releases 1.2, 2.0 and 3.0 are now laid out from the head's sources with
``eco/macro_clock_gates.patch`` taken back (``build/tbf/ungated/src``), and releases 1.1 and 1.0 are derived from
those as before. Their design descriptions name the derived sources. Built that way in the developer build, all five
final DEFs were byte for byte those of r19 (md5 1.0 b9362644..., 1.1 217489e8..., 1.2 b2552321..., 2.0 96ba977c...,
3.0 81c2917d...). The testbench passed every run at 1.0 ns on the gated RTL, and lint was clean.

Floorplan and grid
------------------

The floorplan keeps release 3.0's 391 rows by 2,925 sites, its keep-out and every pin shape of release 3.0's final
layout. Each macro was moved by whole sites until both its edges lie two sites clear of every M9 strap:

=========================================== ====== ============================ ============================
Macro                                       Orient Release 3.0, lower left (um) Release 3.1, lower left (um)
=========================================== ====== ============================ ============================
``u_input_buffer.u_ram.u_macro``            MY     1.080, 64.560                1.080, 64.560
``u_fft.u_stage1 ... u_delay.u_macro``      R0     33.642, 72.912               33.642, 72.912
``u_fft.u_stage2 ... u_delay.u_macro``      R0     57.834, 78.576               57.726, 78.576 (-0.108)
``u_fft.u_stage3 ... u_delay.u_macro``      R0     84.348, 89.664               84.024, 89.664 (-0.324)
``u_reorder.u_ram0.u_macro``                MY     64.584, 37.008               64.584, 37.008
``u_reorder.u_ram1.u_macro``                R0     87.102, 37.008               87.318, 37.008 (+0.216)
``u_weight_gen ... u_slope_table.u_ram``     MY     22.194, 1.104                21.708, 1.104 (-0.486)
=========================================== ====== ============================ ============================

The power grid stage counts, for every M9 strap over a macro's M4 supply pin of its own net, whether a stack joins
them, and whether the strap lies across the pin's end. Release 3.1's grid built all 3,587 stacks, none under a strap
across a pin's end, and each took its second V5 cut. The same count on release 3.0's grid reads 72 missing of 3,598
(61 at the slope table's west edge, 11 at the stage-3 macro's) and 146 partial, and on release 1.0's 0 missing and
109 partial. The pins, ports and outline of the first floorplan were held to release 3.0's final layout by sign-off's
frozen check (``make frozen-3.1``: 0 changes each).

Placement, tree and route
-------------------------

The row fill was 64.7% (7,013.9 um2 of movable cells) at a target density of 0.78, with the 72 kits placed as in
release 3.0 (64 by logic density, 8 beside the APB and status registers, none in the southwest corner). Global
placement ended at an overflow of 0.099, and detailed placement with ideal clocks read -9.0 ps (release 3.0:
-78.5 ps), which the tree stage's repair closed. The utilization by the specification's definition is 70.08% with
the kits and the six gates counted, 71.03% on the placed design.

The tree builder put a BUFx16f beside each gated macro between the gate and the pin, and repair then sized every gate
down to ICGx2 (SLVT or LVT after recovery), which drives only that buffer. The tree stage added 1,680 hold buffers
(release 3.0: 1,357). The global route's first pass was 3,756 tracks short, its later rounds brought that to one
track on one edge, and no overflow was left. The router's tightest area, (62.7, 19.4) to (65.0, 21.7) um east of the
slope table, was filled to 107% of what detailed routing can fill, over 0.1% of the die (release 3.0: 101% in the
north band). The placer's and router's own lines are kept with the tools (*Log excerpts*, section *r20: release
3.1*). Setup read +30.4 ps after the repair at global route, and detailed routing ended with no violation at +42.5 ps
setup and +9.4 ps hold by the flow's figures.

Macro clock pins
----------------

The clock report (``make worst-paths-3.1``) gives each macro clock pin's arrival against the mean of the registers
that launch into that macro, and its slew. In the developer build it read the hand-off's parasitics, which come from
the same extraction as sign-off's; in the proof below it reads sign-off's.

======================================== ============ ========== ============ ==========
Pin                                      Offset at SS Slew at SS Offset at FF Slew at FF
======================================== ============ ========== ============ ==========
``u_input_buffer.u_ram.u_macro/clk``     +9.1 ps      27.4 ps    +6.2 ps      15.6 ps
``u_reorder.u_ram0.u_macro/rclk``        +15.5 ps     28.0 ps    +9.3 ps      16.3 ps
``u_reorder.u_ram0.u_macro/wclk``        +15.9 ps     28.1 ps    +9.6 ps      16.4 ps
``u_reorder.u_ram1.u_macro/rclk``        +17.3 ps     26.9 ps    +7.3 ps      14.9 ps
``u_reorder.u_ram1.u_macro/wclk``        +16.8 ps     25.9 ps    +6.7 ps      13.9 ps
``u_weight_gen.u_slope_table ... /clk``  +6.5 ps      26.9 ps    +5.6 ps      15.0 ps
FFT stage 1 ``rclk``, not gated          -5.1 ps      30.4 ps    -2.1 ps      15.4 ps
FFT stage 1 ``wclk``, not gated          -4.5 ps      31.1 ps    -1.5 ps      16.0 ps
FFT stage 2 ``rclk``, not gated          +5.4 ps      31.2 ps    +3.5 ps      16.2 ps
FFT stage 2 ``wclk``, not gated          +5.8 ps      31.9 ps    +4.0 ps      16.8 ps
FFT stage 3 ``rclk``, not gated          -1.2 ps      30.6 ps    +0.3 ps      15.6 ps
FFT stage 3 ``wclk``, not gated          -0.7 ps      31.3 ps    +0.8 ps      16.2 ps
======================================== ============ ========== ============ ==========

Against the mean of all 7,695 ``clk_core`` register pins the gated pins arrive +7.4 to +11.5 ps late at SS and +3.2
to +7.5 ps at FF, inside the registers' own spread (196.2 to 222.2 ps at SS), so the skew check with the twelve macro
pins counted reads 26.0 ps at SS and 19.4 ps at FF (at most 30 ps). The registers alone spread 26.0 ps at SS, where
release 3.0's spread 15.4 ps. Macro-input hold is met without a buffer: a walk of the final netlist finds one hold
buffer on the way to a macro input (release 3.0: two), and the worst hold slack at a macro input is +14.4 ps. The
final layout holds 2,090 hold buffers (183.8 um2) against release 3.0's 1,631 (143.4 um2); where the 459 more sit
was not traced. Sign-off's clock-pin slew at TT is 30.1 ps at worst (limit 60 ps).

Each gate stands 0.7 to 3.5 um from its macro's outline, and each buffer 0.9 to 2.8 um (final DEF). The gate check
on the final netlist reads 6 of 6 pins gated, each by a gate of its own through one buffer, enabled by the net on
its macro's enable pin, with ``scan_en`` as test enable, and the six FFT delay pins ungated.

The specification's utilization counts the scan netlist, in which the kits and the six gates stand, and reads 70.08%.
Counting also the six buffers at the gates (1.9 um2) and the 459 hold buffers more than release 3.0 (40.4 um2), as
the plan counts the buffers that the gated clocks bring, gives 70.36%. Counting every one of the 2,090 hold buffers
gives 71.31%, one third of a point above the band, where release 3.0 reads 70.97% the same way. The outline was
sized at 70% without hold buffers and is frozen, so that reading stays above 71% for any layout on it that needs
more than about 1,560 hold buffers. The final cell area, with every tree, repair and hold cell, is 4.7 um2 below
release 3.0's.

Spread and hold buffers, traced in r21
--------------------------------------

Run r21 traced the wider spread and the extra hold buffers on release 3.1's databases with
``scripts/clock_tree_detail.tcl`` (``make clock-tree-3.1``, the hand-off's parasitics, which reproduce sign-off's
spread to 0.1 ps). Release 3.1 stays as released. The tree stage bounds the builder by 30 ps of skew alone, and on
release 3.1's placement the builder took a tree one level shallower than release 3.0's, with 24.4 ps of its own
skew against 16.1 ps:

================================== =========== ===========
Tree (final)                       Release 3.0 Release 3.1
================================== =========== ===========
Clock buffers, levels to the flops 459, five   395, four
Root fanout, level-3 fanout        2, up to 8  4, up to 21
Registers, 5% to 95% at SS         6.9 ps      14.8 ps
Leaf-buffer inputs, 5% to 95%      5.9 ps      26.4 ps
================================== =========== ===========

Each macro gate hangs at the fourth level with the builder's BUFx16f below it, and the gated branches land 7 to
12 ps after the registers' mean. At FF the four gated macros' clock pins arrive 6 to 10 ps after the registers that
launch into them (release 3.0: within 2 ps), and those macros' inputs need more delay to meet their 50 ps hold time.
Each hold buffer was given to the worst hold path through it: 1,643 of the 2,090 end at a macro input (release 3.0:
1,198 of 1,631), and 428 of the 459 more sit at the four gated macros (slope table +256, reorder ``u_ram0`` +74,
input buffer +57, ``u_ram1`` +41). The statement above that macro-input hold is met without a buffer is wrong: it was
met with these buffers, which a walk from the macro pins through buffers alone misses where an inverter stands
between them and the pin. In a diagnostic tree stage with the six gates taken out the tree stayed shallow (19.8 ps)
but the hold buffers fell to 1,320, so the bound lets the tree go shallow and the gates bring the late pins and the
buffers. Release 4.0 bounds its tree at 15 ps and has each macro gate drive its pin (*r21: release 4.0*).

Power
-----

Sign-off's power at TT on the workload (run r20's record run and the proof), by part and by macro:

================================== ================= ================ ================
Part                               Release 3.0 (r18) Estimate         Release 3.1
================================== ================= ================ ================
Total                              75.39 mW          about 65.5 mW    61.35 mW
Macros, with 3 mW each             54.21 mW          44.3 mW          40.72 mW
Clock tree                         4.38 mW                            4.05 mW
Logic                              16.80 mW                           16.58 mW
Leakage (within the parts)         0.95 mW                            0.93 mW
================================== ================= ================ ================

======================================== =========== ============ ===========
Macro, own power                         Release 3.0 Estimate,    Release 3.1
                                                     clock pins
======================================== =========== ============ ===========
Input buffer                             2.83 mW     2.02 mW      0.98 mW
FFT stage 1 delay                        5.51 mW     5.38 mW      5.51 mW
FFT stage 2 delay                        5.51 mW     5.38 mW      5.51 mW
FFT stage 3 delay                        5.52 mW     5.38 mW      5.51 mW
Reorder ``u_ram0``                       5.51 mW     2.02 mW      0.97 mW
Reorder ``u_ram1``                       5.51 mW     2.02 mW      0.97 mW
Slope table                              2.82 mW     0.17 mW      0.26 mW
Seven macros                             33.21 mW    22.37 mW     19.73 mW
Six gates                                                         0.007 mW
======================================== =========== ============ ===========

The gates save 13.48 mW of the macros' own power against the 9.91 mW of the full-rate estimate. The workload's
simulation on the final netlist (``make ir-drop-3.1``) counts the edges that the gated clocks take in its 14,733
cycles: 4,608 at the input buffer (31%), 3,072 at each reorder write clock (21%), 1,536 at each reorder read clock
(10%) and 704 at the slope table (5%), because the carrier brings only 24 frames in that time, after the slope-table
load (the design review's P4). At 2.69 pJ a cycle for each edge, plus each macro's 0.13 mW of leakage, these give the
reported figures to within 0.01 mW. ``power_mw`` reads 61.35 mW against the goal of 67.8 mW. The flow's own drop
analysis (``make ir-drop-3.1``) read 0.54% on VDD and 0.34% on VSS with 3 mW a macro, both at the 32x46 register file
of FFT stage 3, beside sign-off's 1.62% and 1.10%.

Record and checks
-----------------

``signoff run signoff/tbf_3_1.toml --record`` gave SIGNOFF PASS with 30 checks, 7 of 7 faults (the 5 others are
planted only under ``--release``) and wrote release 3.1's 17 rows into ``runs/signoff.csv``. Two own checks failed
on their first run on the final layout and were mended before the record (7b2756b): the utilization check read only
the lines of the files that it was given, so release 3.1's settings, which source release 3.0's, left it with the
first outline's 54% and a keep-out sized by shares, and the gate check looked for the gate on the pin's own net,
where the tree builder had put a buffer. The new checks were each seen to fail: the gate check on release 3.0's
netlist (0 of 6 gated) and with a reorder read clock moved onto the gate's clock (5 of 6), the reset check's
gated-pin judgement with a gate enable register freed from its reset (``u_reorder.u_ram0.u_macro/wclk in 1: miss``),
the skew check with the macro pins counted on an edited report (47.7 ps), a low limit and a report short of a
corner's macro lines or registers line, the floorplan's strap check on a copy of the floorplan script that leaves
the macros where release 3.0 has them (``an M9 strap lies within two sites of an edge of
u_fft.u_stage2.g_macro.g_64.u_delay.u_macro at 57.834 to 66.194 um``), and the grid's stop on release 3.0's
floorplan with the macros asked to be clear (``72 of 3598 macro supply stacks left out or removed, 146 under a strap
across a pin's end``).

CI (``.ci/run`` on a clean clone of 7b2756b, empty ``HOME``) passed all 17 steps in 14 minutes 48 seconds, with
release 3.0 laid out and release 3.1 placed, its frozen check, floorplan check, equivalence with the RTL and the gate
check on its synthesized netlist. Mutants read 28 of 30 and 18 of 20 in control logic (survivors: ``slope_sent``, the
stage-2 write enable, the input buffer's fill count and the ``tag_index`` reset, each with its written reason), and
coverage 851 of 851 lines and 359 of 359 branches. Of the draws on the new wrappers, one inverts the enable at a
reorder write gate and one holds a reorder macro's write enable pin at 1, and both were caught. No draw held a gate's
enable at 1, the change that the ports cannot show.

r20: clean clone
----------------

From a clean clone of cd07329 beside the locked limits, in an empty build folder, ``make signoff`` rebuilt all six
layouts, the five earlier final DEFs byte for byte (1.0 b9362644..., 1.1 217489e8..., 1.2 b2552321..., 2.0
96ba977c..., 3.0 81c2917d...) and release 3.1's as in the developer build (39cb5119...). It gave SIGNOFF PASS for
release 2.0 (31 checks, 5 of 5 faults, record 19 of 19) and for release 3.1 (31 checks, 7 of 7 faults, record 19 of
19, goals 8 of 8 with ``power_mw`` 61.353 at most 67.8), with every own check (431 pass lines, no miss) and every
hand-off read-back of both releases passing, in 92 minutes. Release 2.0's new skew check, with its twelve macro clock
pins counted, read 16.8 ps at SS and 12.6 ps at FF. Release 3.1's own checks read as in the developer build: 16
chains of at most 513 flops with a spread of 1, the reset check with the six gated pins known after every core
reset, 3.09% SLVT and 84.15% RVT, 70.08% utilization, skew 26.0 and 19.4 ps, and the six gates.

The commits after cd07329 change the gate wrappers' comments (release 3.1's synthesized netlist is byte for byte
the proof's, and the sources taken back equal the proof build's), the skew check's hold on its report's pins and
corners (rerun on the proof's report: the same figures), the drop analysis's default period, documents and records.
CI on c1522b3 passed all 17 steps in 15 minutes 50 seconds, with the same mutant and coverage figures.

On the same build, ``signoff run ... --release`` gave, one run at a time:

================ ================ ====== ============= ========
Release          Configuration    Checks Faults        Minutes
================ ================ ====== ============= ========
3.1              tbf_3_1.toml     31     12 of 12      28
3.0              tbf_3_0.toml     31     10 of 10      30
2.0              tbf_2_0.toml     31     10 of 10      27
1.2              tbf.toml         31     9 of 9        24
1.1              tbf_1_1.toml     31     9 of 9        23
1.0              tbf_1_0.toml     30     9 of 9        20
================ ================ ====== ============= ========

Each ended with SIGNOFF PASS and nothing pending, 244 minutes for the whole chain with ``make signoff``
(``runs/r20_release_excerpt.txt``). Mutants read 28 of 30 in every run, and in control logic 18 of 20 for release 3.1
and 19 of 20 for the others.

Release 3.1 against release 3.0
-------------------------------

Sign-off figures at SS in func unless noted.

=================================== ============================ ============================
Figure                              Release 3.0 (r18)            Release 3.1 (r20)
=================================== ============================ ============================
Power at TT, workload               75.39 mW                     61.35 mW (-18.6%)
Die area, outline, pins             17,248.7 um2                 the same, 0 changes
Utilization, floorplan              70.01% (72 kits)             70.08% (72 kits, 6 gates)
Wire length                         204,661 um                   201,937 um
Setup, func                         +45.6 ps                     +49.1 ps
Setup, shift                        +736.8 ps                    +719.5 ps
Hold at SS, FF                      +36.9 ps, +9.4 ps            +39.0 ps, +9.2 ps
Element outputs, carrier inputs     +292.8 ps, +378.5 ps         +278.4 ps, +355.4 ps
APB inputs, outputs                 +1946.4 ps, +2071.8 ps       +2028.2 ps, +2079.9 ps
Vt mix (SLVT, LVT, RVT of cells)    6.78%, 20.02%, 73.20%        3.09%, 12.75%, 84.15%
Worst rail, sign-off, 3 mW          1.58% VSS, 1.45% VDD         1.10% VSS, 1.62% VDD
Worst rail, flow analysis, 3 mW     0.62% VSS, 0.42% VDD         0.34% VSS, 0.54% VDD
clk_core mean arrival, skew, SS     218.8 ps, 15.4 ps            207.3 ps, 26.0 ps (macros in)
Synthesized cells                   43,989                       44,034
Placed cells, cell area             49,466, 7,457.9 um2          49,508, 7,453.2 um2
Hold buffers                        1,631                        2,090
Coverage, mutants                   100%, 100%; 28/30, 19/20     100%, 100%; 28/30, 18/20
=================================== ============================ ============================

Release 3.0's skew counts its registers alone. Release 3.1's registers alone spread 26.0 ps at SS too, and the macro
pins lie within them. Element outputs are sign-off's worst output setup slack, and the carrier and APB figures come
from the worst paths by class of the clock report's run. The worst setup path runs from ``u_fft.u_stage2.out_first``
to the eighth-turn rotation before stage 3. The Vt mix holds fewer SLVT and LVT cells than release 3.0's.

Not checked
-----------

* The goal was met at the first layout, so no second attempt was made, and the lane and FFT gating that the plan
  leaves out was not tried.
* The gates are sized by the flow (ICGx2 behind a BUFx16f), not kept at the RTL's ICGx8DC, and nothing holds the gate
  cell to a size: the clock-pin slew and the skew check judge the result.
* The macro figures rest on typical-only Liberty views, and the power of a macro is only what its view states.
* The grid's stack count stopped on a missing or partial stack, but would have passed a layout in which it found no
  macro supply pin on M4 at all (it read 3,587 here). From r21 the grid stage stops on a macro with no M4 supply
  pin.
* The router's 107% area east of the slope table routed clean, but no second placement was tried to lower it.
