r21: release 4.0, the 1.2 GHz part on the compact outline
=========================================================

Release 4.0 is release 3.1's block, with its six gated macro clocks, synthesized at 833 ps and laid out anew on
release 3.0's outline, keep-out, pins and pin order with release 3.1's macro plan, so that the compact footprint
takes either speed grade. Run r21 built it in the developer build, recorded it with ``signoff run
signoff/tbf_4_0.toml --record``, and proved it with ``make signoff`` from a clean clone of 55c1778 beside the locked
limits. The run also traced the wider clock spread of release 3.1 (*r20: release 3.1*, section *Spread and hold
buffers, traced in r21*).

Synthesis and the utilization target
------------------------------------

Synthesis ran on the head's sources under release 2.0's constraints and settings, keeping the best of four builds:

=========================== ================= =================== ===================
Synthesis                   Release 3.1, 1 ns Release 2.0, 833 ps Release 4.0, 833 ps
=========================== ================= =================== ===================
Cells, registers            44,041, 7,957     45,796, 7,957       46,099, 7,957
Cell area                   9,722.5 um2       9,886.4 um2         9,911.0 um2
Estimate against the period met by 1 ps       missed by 22 ps     missed by 23 ps
=========================== ================= =================== ===================

On the frozen outline the first floorplan reads 71.34% of the core less the keep-out by the specification's
definition (cells with kits and gates 7,202.4 um2, macros 3,437.3 um2, taps 80.2 um2, core 16,674.8 um2, keep-out
1,761.8 um2); an outline sized for 71% would take 2,938 sites instead of 2,925. Release 4.0's target is therefore
71% within one point, written into ``flow/release_4_0.tcl``, which the floorplan check, the utilization check and the
planted outline fault hold to. The placed design reads 72.04%, with no target, and the hold buffers are counted
apart below. No flop was added, so the 7,691 ``clk_core`` flops give the same chain bound of 513.

Placement and the clock tree
----------------------------

Global placement ended at an overflow of 0.099, and detailed placement with ideal clocks read -31.9 ps (TNS
-429 ps). Three trees were built on that placement and judged at global route:

===================================== ============== =============== ================ ================
Tree                                  Hold buffers   Registers'      Gated macro pins Setup after GR
                                      (tree, GR)     spread, SS (GR) against mean, SS repair
===================================== ============== =============== ================ ================
a. as release 3.1, bound 30 ps        1,658, 306     20.8 ps         about +3 ps      +15.8 ps
b. bound 15 ps                        1,959, -       16.9 ps         +7.6 to +10.3 ps +15.0 ps
c. bound 15 ps, gates drive the pins  1,504, 298     15.4 ps         -18.8 to -12.9   +14.1 ps
===================================== ============== =============== ================ ================

The bound alone gave the deeper tree and a narrower spread on release 4.0's placement, but the builder again sized
each macro gate down and put a BUFx16f between it and the pin, and the gated pins landed later than in tree a, with
300 more hold buffers. In tree c the tree stage takes that buffer out and has the gate, as the RTL's ICGx8DC and held
there, drive its macro pin, which puts the four gated macros' pins ahead of the registers that launch into them and
took about 450 hold buffers off their inputs. Tree c was kept (``tree_max_skew 15`` and ``macro_gate_cell ICGx8DC``
in the release's settings; the earlier releases keep 30 ps and the builder's choice, so their layouts do not
change).

Global route with tree c had 0 overflow (its first pass 2,698 tracks short on 1,583 edges), the tightest area at
99% of what detailed routing can fill, and +14.1 ps of setup after its repair, so detailed routing started with setup
met. The router left one ring of wire on a clock leaf net in M1, which the wiring check now opens by the router's
finishing step before it checks again (0 faults after it). Detailed routing ended with 0 violations, the flow read
+20.7 ps of setup and +35.3 / +9.8 ps of hold, and Vt recovery had nothing to raise (9.13% SLVT, 65.90% RVT).

Worst setup slack at global route by class, SS, ps (each release's own period):

================= =============== =============== ===============
Class             Release 2.0     Release 3.1     Release 4.0
================= =============== =============== ===============
FFT rotations     +23.2           +33.2           +20.4
Rotator trees     +28.7           +37.4           +22.9
Weight lanes      +37.3           +65.4           +26.5
FFT butterflies   +41.8           +54.4           +42.8
Crossbar          +61.5           +58.5           +15.9
Crossings         +71.9           +71.1           +62.3
Port paths        +106.1          +278.3          +124.9
Macro inputs      +228.2          +249.3          +142.6
================= =============== =============== ===============

Clock tree and hold
-------------------

The final tree (``make clock-tree-4.0``, hand-off parasitics) has a BUFx16f root driving five BUFx12f, 43 cells at the
third level, 409 at the fourth (386 BUFx8 leaves, 17 BUFx12f and the six macro gates) and the ten lane gates below.
Registers arrive at 190.4 to 210.2 ps at SS (19.8 ps) and 102.7 to 114.4 ps at FF (11.7 ps). The skew check with the
twelve macro pins counted reads 25.5 ps at SS and 14.6 ps at FF (at most 30 ps), the earliest sink being the slope
table's gated pin. Sign-off's clock-pin slew is 25.7 ps at TT (at most 60 ps), and its port skew 5.0 ps. The layout
holds 1,795 hold buffers (release 2.0: 1,774, release 3.1: 2,090), 1,344 of them with a macro input among their
endpoints, and hold is met by +32.2 ps at SS and +10.5 ps at FF.

Power and drop
--------------

Sign-off's power at TT on the workload (13,572 ns), by part, against the plan's estimate:

====================== ================= ============ ============ ===================
Part                   Release 2.0 (r15) Estimate     Release 4.0  Release 3.1 (r20)
====================== ================= ============ ============ ===================
Total                  85.27 mW          69.5 mW      69.02 mW     61.35 mW
Macros, 3 mW each      60.63 mW          44.7 mW      44.16 mW     40.72 mW
Clock tree             4.94 mW           4.9 mW       5.15 mW      4.05 mW
Logic                  19.70 mW          19.9 mW      19.71 mW     16.58 mW
Leakage, in the parts  0.96 mW                        0.97 mW      0.93 mW
====================== ================= ============ ============ ===================

The macros' own power is 23.16 mW (estimate 23.7): each FFT delay 6.58 mW (release 3.1: 5.51), the input buffer and
each reorder macro 1.05 mW (0.98, 0.97), the slope table 0.27 mW (0.26), and the six gates 0.03 mW. ``power_mw``
reads 69.02 mW against the goal of 76.7 mW.

==================================== ==================== ====================
Worst rail                           Sign-off             Flow's analysis
==================================== ==================== ====================
3 mW a macro                         1.83% VDD, 1.24% VSS 0.54% VDD, 0.34% VSS
3.6 mW a macro (probe, at most 2.1%) 1.94% VDD, 1.31% VSS 0.65% VDD, 0.41% VSS
==================================== ==================== ====================

Every worst node is at the stage-3 32x46 register file. The probe (``make drop-probe-4.0``) is sign-off's drop check
alone with a copy of the locked limits at 3.6 mW a macro and 2.1%; it read 1.94% on the first layout (tree a) and the same
on the final layout in the clean clone. The grid below M9 was not strengthened.

Sign-off, faults and CI
-----------------------

The record run gave 29 passing checks and failed on one fault: ``keep_reorder_wait`` tied the reset term at the
waiting flag's first gate, but in release 4.0's netlist the flag takes a second core reset term two gates deeper,
so the flag still cleared and no frame was read out. The fault now ties every reset term in the flag's next-state
logic up to the flops; on the final netlists of releases 1.0 to 3.1 it ties the same pins as before, and on release
4.0's it ties two and is caught as ``frames read out after a core reset in mid-frame from strobes before it: 2:
miss``. The record run wrote release 4.0's 17 rows: setup +27.8 ps (``u_fft.u_rotate7.sine_index`` to
``sine_digits``), hold +10.5 ps, power 69.02 mW, 46,092 cells, 198,373 um of wire.

The drop probe's own verdict was seen to fail twice: on a copy of the limits whose macro lines were not all changed
(``the limits' macro power and drop lines were not all found``), and on the final layout with the bar at 1.9%
(``fail drop/VDD: 1.943 % (at most 1.9)``, SIGNOFF FAIL, the make step exits 1). The grid stage now stops on a macro
with no M4 supply pin, seen on release 3.1's floorplan with one more block whose
supply pins lie on M3 (``macro bad_block (bad_macro) has no M4 pin of VDD for the grid's stacks``). CI (``.ci/run``
on a clean clone of ef0d880, empty ``HOME``) passed all 20 steps in 15 minutes 45 seconds, with release 4.0's
placement, early sign-off, frozen check, floorplan check, equivalence and gate check in place of release 2.0's.

r21: clean clone
----------------

From a clean clone of 55c1778 beside the locked limits, in an empty build folder, ``make signoff`` rebuilt all
seven layouts, the six earlier final DEFs byte for byte (1.0 b9362644..., 1.1 217489e8..., 1.2 b2552321..., 2.0
96ba977c..., 3.0 81c2917d..., 3.1 39cb5119...) and release 4.0's as in the developer build (f010eccf...). It gave
SIGNOFF PASS for release 3.1 (31 checks, 7 of 7 faults, record and goals passing, ``power_mw`` 61.353) and for
release 4.0 (31 checks, 7 of 7 faults, goals with ``period_ns`` 0.833, ``power_mw`` 69.019 and die 17,248.7 um2,
record within 2% of the rows above), with every own check and hand-off read-back of both releases passing (476 pass
lines, no miss) and the drop probe at 3.6 mW reading 1.94% on VDD and 1.31% on VSS (at most 2.1%), in 84 minutes
(``runs/r21_signoff_excerpt.txt``). Release 4.0's own checks read 16 chains of at most 513 flops with a spread of
1, the reset check with the six gated pins known after every core reset, 9.13% SLVT and 65.90% RVT, 71.34% against
its target of 71%, skew 25.5 and 14.6 ps with the macro pins, and the six gates, each driven as ICGx8DC.

On the same build ``signoff run ... --release`` gave, one run at a time (``runs/r21_release_excerpt.txt``):

======= ================ ====== ========== ======== ==================
Release Configuration    Checks Faults     Minutes  Mutants, control
======= ================ ====== ========== ======== ==================
4.0     tbf_4_0.toml     31     12 of 12   21       28 of 30, 19 of 20
3.1     tbf_3_1.toml     31     12 of 12   22       28 of 30, 18 of 20
3.0     tbf_3_0.toml     31     10 of 10   29       28 of 30, 19 of 20
2.0     tbf_2_0.toml     31     10 of 10   34       28 of 30, 18 of 20
1.2     tbf.toml         31     9 of 9     33       28 of 30, 19 of 20
1.1     tbf_1_1.toml     31     9 of 9     28       28 of 30, 18 of 20
1.0     tbf_1_0.toml     30     9 of 9     24       28 of 30, 19 of 20
======= ================ ====== ========== ======== ==================

Each ended with SIGNOFF PASS and nothing pending. Releases 4.0, 3.1 and 3.0 ran in r21; releases 2.0, 1.2, 1.1 and 1.0
ran afterwards as run r22, on the same build of 55c1778 unchanged (its seven final DEFs read b9362644, 217489e8,
b2552321, 96ba977c, 81c2917d, 39cb5119 and f010eccf after the runs), so all seven releases passed under ``--release``
on one build. Release 1.0's configuration freezes nothing, so its frozen check does not apply (30 checks). Control
mutants read 18 of 20 in three of the seven runs (3.1, 2.0 and 1.1), where the mutant of the reset of ``tag_index``
survived beside the reset value of the input buffer's ``fill``, which survives in all seven, as in r17 and r20. CI on
a clean clone of 563e468 (empty ``HOME``) passed all 20 steps in 12 minutes 19 seconds.

Release 4.0 against releases 2.0 and 3.1
----------------------------------------

Sign-off figures at SS in func unless noted.

=============================== ===================== ===================== =====================
Figure                          Release 2.0 (r16)     Release 3.1 (r20)     Release 4.0 (r21)
=============================== ===================== ===================== =====================
Core period                     0.833 ns              1.0 ns                0.833 ns
Die area, outline               21,786.5 um2          17,248.7 um2          17,248.7 um2, frozen
Setup, func                     +31.6 ps              +49.1 ps              +27.8 ps
Setup, shift                    +556.6 ps             +719.5 ps             +739.1 ps
Hold at SS, FF                  +35.4 ps, +8.7 ps     +39.0 ps, +9.2 ps     +32.2 ps, +10.5 ps
Element outputs                 +113.1 ps             +278.4 ps             +124.3 ps
Vt mix (SLVT, RVT)              7.51%, 62.74%         3.09%, 84.15%         9.13%, 65.90%
Worst rail, 3 mW                1.81%                 1.62%                 1.83%
Skew, SS (macros in)            16.8 ps               26.0 ps               25.5 ps
Mean insertion, SS              not given             207.3 ps              200.6 ps
Cells, synthesized / placed     45,789 / 50,863       44,034 / 49,508       46,092 / 50,997
Hold buffers                    1,774                 2,090                 1,795
Utilization                     54.78%                70.08%                71.34%
Wire length                     217,469 um            201,937 um            198,373 um
Power at TT, workload           85.27 mW              61.35 mW              69.02 mW
=============================== ===================== ===================== =====================

Not checked
-----------

* One placement was tried; the trees were judged on it, and the bound and gate cell were chosen at global route.
* The skew with the macro pins counted reads 25.5 ps at SS, within 5 ps of the limit, because the gated pins now
  lead the registers; a gate one size smaller (ICGx4DC) put them inside the registers' spread at the tree stage with
  1,723 hold buffers, and was not taken further.
* Release 4.0's tightest class at global route is the crossbar (+15.9 ps), where release 2.0's was the FFT rotations.
* Macro figures rest on typical-only Liberty views.
