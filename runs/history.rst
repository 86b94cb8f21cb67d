alresford-tbf release history
=============================

alresford-tbf has seven releases, each named by the commit of its design, because a clone carries no tags. This
history follows each release through the runs that built and judged it. The records of those runs stand beside this
file, and the table of runs is in the index of ``runs/``.

Releases and their runs
-----------------------

======= ============= ====== ============================================================================
Release Design commit Run    Change and the runs that judged it
======= ============= ====== ============================================================================
1.0     33275e7       r22    the block (first signed off under ``--release`` in r07)
1.1     73bf71e       r22    the link test pattern on the element ports, as a functional ECO on the
                             routed database of release 1.0 (first signed off as 803ccd9 in r08,
                             before a testbench change, and in r09)
1.2     325ccf7       r22    error counters that stop at 255 and ID 0x54424603, as a metal-only ECO
                             on four spare cells of release 1.1 (first run as r10, which failed on
                             the sign-off's faults and record checks, then signed off in r11)
2.0     ea199c3       r22    the 1.2 GHz speed grade: release 1.2's RTL laid out anew at 0.833 ns,
                             with the 72 spare kits in the base placement, pins held to release 1.2
                             and a second V5 cut in the macro supply stacks (first run as r14,
                             which failed on pins, faults and record, then signed off in r16)
3.0     15528d2       r21    the compact outline: release 1.2's RTL laid out anew at 1.0 ns and 70%
                             utilization, die 17,248.7 um2 against 21,786.5, ports and pin order
                             held to release 1.2 (recorded in r18)
3.1     8a13027       r24    release 3.0 with the six idle macro clock pins gated by their access
                             enables, on release 3.0's outline, pins and keep-out (layout settings
                             of commit 4cf1887; first as 1309d26, recorded in r20), laid out again
                             with the APB reset and status mends in r23 and with the slope answer
                             mend in r24
4.0     8a13027       r24    the 1.2 GHz part on the compact outline: release 3.1's RTL laid out anew
                             at 0.833 ns on release 3.0's outline, pins and pin order (first as
                             ef0d880, judged under ``--release`` in r21), laid out again with the
                             mends in r23 and r24
======= ============= ====== ============================================================================

Sources
-------

Up to run r19 the head held release 1.2's RTL, model, testbench and vectors, which release 2.0 laid out anew at
0.833 ns and release 3.0 at 1.0 ns on a smaller outline. The sources of the earlier releases were derived from them
by taking the ECO patches back (``make release-sources``): release 1.1's were the head's with
``eco/error_counters.patch`` reversed, in ``build/tbf/eco/src``, and release 1.0's were release 1.1's with
``eco/link_test.patch`` reversed, in ``build/tbf/src``. They equal the sources of each release's design commit file
for file, so ``make final``, ``make release`` and ``make release-1.2`` rebuilt the three final layouts byte for byte
from committed files alone, without the clone's history. Release 3.0 was judged by ``signoff/tbf_3_0.toml``,
release 2.0 by ``signoff/tbf_2_0.toml``, release 1.2 by ``signoff/tbf.toml``, release 1.1 by
``signoff/tbf_1_1.toml`` and release 1.0 by ``signoff/tbf_1_0.toml``, each with the design description of its own
sources and period (``eco/design_1_2.json`` for releases 3.0 and 1.2, ``design.json`` at 0.833 ns for release 2.0,
``eco/design.json``, ``eco/design_1_0.json``). Release 1.0's configuration keeps its record under its own name in
``runs/signoff.csv``, because its synthesized cells (45,409 against 44,104) and excepted endpoints (676 against
680) differ from release 1.2's by more than the record check allows (run r13).

From commit 1309d26 the head holds release 3.1's sources, described by ``design.json`` at 1.0 ns. Releases 1.2, 2.0
and 3.0 are built from them with ``eco/macro_clock_gates.patch`` taken back, in ``build/tbf/ungated/src``, and their
descriptions (``eco/design_1_2.json`` and the new ``eco/design_2_0.json``) name those files. Releases 1.1 and 1.0
are derived from them as before.

From commit ed7e4d2 the head holds the mended sources of releases 3.1 and 4.0. ``eco/status_mends.patch`` is taken back
ahead of the gates patch, so releases 1.2, 2.0 and 3.0, and from them 1.1 and 1.0, keep their RTL and testbench file for
file, and the descriptions of releases 1.2, 2.0 and 3.0 name the taken-back testbench. From commit 8a13027 the head also
holds the slope answer mend, and ``eco/status_mends.patch`` is written anew from ``git diff b6f7fd2 HEAD`` whenever the
head's sources or testbench change, so that taking it back still gives those releases the files of b6f7fd2.

Release 4.0
-----------

Release 4.0 is release 3.1's block at 0.833 ns on the compact footprint, so that the footprint takes either speed
grade, and it supersedes release 2.0 as the current 1.2 GHz part. It is synthesized with release 2.0's constraints
and settings, and ``flow/release_4_0.tcl`` starts from release 3.1's settings with a utilization target of 71% (its
first synthesis reads 71.34% on the frozen outline), a tree bounded at 15 ps and each macro clock gate driving its
pin as ICGx8DC. Its design description is ``eco/design_4_0.json``, its configuration ``signoff/tbf_4_0.toml``, with
the goals ``period_ns`` at most 0.8333, ``die_area_um2`` at most 17,600 and ``power_mw`` at most 76.7 and the ports,
pins, pin order and outline frozen to release 3.0. Run r21 recorded it (one fault, ``keep_reorder_wait``, had to
follow a reset term deeper into release 4.0's netlist) and, from a clean clone of 55c1778, ``make signoff`` rebuilt
all seven layouts, the six earlier ones byte for byte, and signed off releases 3.1 and 4.0. On that build
``signoff run ... --release`` gave SIGNOFF PASS for releases 4.0, 3.1 and 3.0, and run r22 then gave it on the same
build for releases 2.0, 1.2, 1.1 and 1.0, so all seven releases passed under ``--release`` on one build
(``runs/r21_release_4_0.rst``). Run r21 also traced release 3.1's wider clock spread to a shallower tree that the
30 ps bound allowed and its extra hold buffers to the late pins of the four gated macros.

Run r23 laid releases 4.0 and 3.1 out again from commit ed7e4d2, whose RTL takes no APB transfer in the cycle before
the synchronized APB reset asserts, forms the swap flag from the bank committed at the same edge and holds the status
sender through the core's in-reset flag, with the same settings and no ECO (``runs/r23_status_mends.rst``). Release
4.0 read +31.9 ps of setup, 16.5 ps of skew with the macro pins and 69.49 mW, and release 3.1 +47.9 ps, 18.6 ps and
61.28 mW, where its tree now has five levels. Both were recorded, signed off again by ``make signoff`` from a clean
clone of 7d5bbaa, and passed under ``--release`` on that build.

Run r24 laid both out again from commit 8a13027, whose APB slave no longer answers a waiting SLOPE access at the edge
at which the synchronized APB reset asserts, with the same settings and no ECO (``runs/r24_slope_answer.rst``).
Release 4.0 read +34.0 ps of setup, 15.4 ps of skew with the macro pins and 69.66 mW, and release 3.1 +44.5 ps,
18.3 ps and 61.80 mW, where its tree builder now leaves each macro gate as ICGx8DC driving its pin. Both were
recorded, signed off again by ``make signoff`` from a clean clone of fac02b6, and passed under ``--release`` on
that build.

Release 3.1
-----------

Release 3.1 is release 3.0 with the macro clock of the input buffer and of the slope table, and the read and write
clocks of both reorder macros, passed through a clock gate beside each macro and enabled by the registered access
enable that drives the macro's enable pin. Its target is a workload power of at most 67.8 mW. The layout keeps release
3.0's outline, keep-out and pins, and its settings (``flow/release_3_1.tcl``, commit 4cf1887) start from release
3.0's and move each macro by less than a strap pitch, so that no M9 strap crosses a macro's edge.
``make release-3.1`` builds it in ``build/tbf/release_3_1/``. Run r20 laid it out at the first attempt: the
macros moved by 0.108 to 0.486 um, every macro supply stack was built, global routing ended with no overflow, and
its record run read 61.35 mW at the workload (goal 67.8 mW), +49.1 ps setup and +9.2 ps hold. From a clean clone of
cd07329 beside the locked limits, ``make signoff`` rebuilt all six layouts, the five earlier ones byte for byte,
and gave SIGNOFF PASS for releases 2.0 and 3.1 with every own check and hand-off read-back passing, in 92 minutes.
On that build ``signoff run ... --release`` then gave SIGNOFF PASS for all six releases (``runs/r20_release_3_1.rst``).

Release 3.0
-----------

Release 3.0 is the 1.0 GHz part on a compact outline for a cost-reduced chip: the same function, registers, ID,
latency of 528 cycles, ports, pin edges and order of pins along each edge as release 1.2, on a die of 160.110 x
107.730 um (17,248.7 um2, at most 17,600 by its sign-off goal) at 70.01% utilization, with the PLL's keep-out of
44.388 x 39.690 um in the northeast corner. ``flow/release_3_0.tcl`` gives the utilization, the keep-out in um, the
outline that the first synthesis at 1.0 ns sized and that is now frozen, release 1.2's final layout as the source of
the pin order, the spare kits and a target density of 0.78 over a row fill of 64.6%. ``make release-3.0`` builds it
in ``build/tbf/release_3_0/`` with the stages of release 1.0. Its first global route had no overflow and +34.7 ps of
setup, and its record run passed every check but one fault's copy, which was mended (run r18). From a clean clone of
1d5953e beside the locked limits, ``make signoff`` rebuilt all five layouts, the four earlier ones byte for byte, and
gave SIGNOFF PASS for releases 2.0 and 3.0 with every own check and hand-off read-back of both passing, in 77
minutes. On the same build ``signoff run ... --release`` gave SIGNOFF PASS for releases 3.0, 2.0, 1.2, 1.1 and 1.0,
each with its own configuration (run r19, ``r19_release_excerpt.txt``).

.. image:: r18_routed_3_0.png
   :width: 430
   :alt: routed layout of release 3.0 in run r18, the same plan on the compact outline

Release 3.0's placement missed by 78.5 ps at detailed placement on four endpoints of the stage-6 eighth-turn
rotation, with ideal clocks, which the tree stage's repair closed (run r18). Its Vt mix therefore holds more SLVT and
LVT cells than release 1.2's (6.78% and 20.02%). Its global placement leaves cells across the keep-out's edge (23 in
the CI run on fc00e4b, which failed the floorplan check there), which legalization moves out, so CI runs the
floorplan check on the detailed placement and sign-off's early checks on the global placement (run r19).

Release 2.0
-----------

Release 2.0 runs ``clk_core`` at 1.2 GHz and is a drop-in for the 1.0 GHz part in cycles: the same function,
registers, ID, latency of 528 cycles, outline, pins and pin order. ``constraints/func_2_0.sdc`` sets 833 ps and reads
``constraints/func.sdc`` for the rest, and ``signoff/tbf_2_0.toml`` has a goal of ``period_ns`` at most 0.8333, so
a layout timed at 1.0 ns fails it (run r14). ``make release-2.0`` builds it in ``build/tbf/release_2_0/`` with the
stages of release 1.0 and the settings of ``flow/release_2_0.tcl``. From a clean clone of ea199c3 beside the locked
limits, ``make signoff`` rebuilt all four layouts, the three earlier ones byte for byte, and gave SIGNOFF PASS for
release 2.0 (31 checks) with every own check and hand-off read-back passing, in 33 minutes (run r16). On the same
build, ``signoff run signoff/tbf_2_0.toml --release`` gave SIGNOFF PASS with 31 checks, all nine faults caught and
the record within 2% (``r16_release_excerpt.txt``). Run r17 judged all four releases on one build with the testbench
and own checks of commit 02091bf: from a clean clone, ``make signoff`` rebuilt the four final DEFs byte for byte and
gave SIGNOFF PASS for release 2.0, and ``signoff run ... --release`` then gave SIGNOFF PASS for releases 2.0, 1.2,
1.1 and 1.0, each with its own configuration (``r17_release_excerpt.txt``).

.. image:: r15_routed_2_0.png
   :width: 480
   :alt: routed layout of release 2.0 in run r15, macros along the data flow and the empty northeast keep-out

Release 1.2
-----------

Release 1.2 makes the three error counters of ERRORS stop at 255 until a core reset, where they wrapped modulo 256,
and ID reads 0x54424603. The change is ``eco/error_counters.patch``, and the layout change uses only wires:
``eco/error_counters.spares`` names four ``AO22x1`` spares of release 1.1 and the nets they join, and the stages of
``flow/spare_*.tcl`` wire the nearest free ones on release 1.1's routed database and route the 22 touched nets. No
cell is added, removed, moved or resized, fill included, and the masks that change are M2 to M7 and V1 to V6.
``signoff/tbf.toml`` judges release 1.2 with a ``[frozen]`` table that keeps the base layers against release 1.1's
final layout, and release 1.1's configuration stays as ``signoff/tbf_1_1.toml``.

From a clean clone of 40d4fd5 (design 325ccf7) beside the locked limits, ``make signoff`` rebuilt the three layouts
to GDS, gave SIGNOFF PASS and passed every own check and hand-off read-back, and ``signoff run signoff/tbf.toml
--release`` gave SIGNOFF PASS on the same build: 31 checks, the frozen check with base layers kept against release
1.1, 0 cells added, removed, moved or resized, 22 nets rerouted, and all seven faults caught (run r11). The first
clean run, r10, failed on the faults check, whose copies of the now larger project lacked the placed DEFs, and on
the record's wire length, and both were mended before r11. After the head took release 1.2's sources, r13 repeated
both from a clean clone of 8a70fe9 with the same layouts and SIGNOFF PASS, and releases 1.0 and 1.1 passed under
``--release`` with their own configurations on the same build.

Release 1.1
-----------

Release 1.1 adds CONTROL bit 9, the link test. While the configuration in force has it set, every enabled element
port sends a known pattern frame (bin k carries I = k and Q = 16 p + lane) in place of its steered frame, in the
same cycles, and ID reads 0x54424602. The change is ``eco/link_test.patch``, and the ECO stages of
``flow/eco_*.tcl`` bring the patched RTL's netlist into release 1.0's routed database: 784 cells added, 6 removed,
none moved or resized, and 900 nets rerouted. Outline, pins, supply straps and clock trees are unchanged, and 72
spare kits stand ready for metal-only changes. ``signoff/tbf_1_1.toml`` judges release 1.1 with a ``[frozen]``
table against release 1.0's final layout.

From a clean clone of 803ccd9 beside the locked limits, ``make signoff`` rebuilt both layouts to GDS, ran the
sign-off, passed the project's own checks (scan shift flop by flop through every chain, the four-state reset check
in and after each reset, Vt mix, utilization) and built and read back every hand-off view. Its only miss was the
record, on two figures that the change had moved beyond 2%, which were then recorded, and ``signoff run
signoff/tbf.toml --release`` gave SIGNOFF PASS (run r08; the configuration is now ``signoff/tbf_1_1.toml``). A
mutant that the new RTL's draw left alive then got a better test, and from a clean clone of f791231 (design
73bf71e) ``make signoff`` gave SIGNOFF PASS with every own check and read-back passing, and ``signoff run
signoff/tbf.toml --release`` gave SIGNOFF PASS on the same build (31 checks, seven faults caught), with the same
layout as r08 (run r09).

Notes on the targets
--------------------

Release 2.0's figures in the hand-off page's targets table were measured in run r16 (clean clone of ea199c3) beside
the locked limits and the targets of the speed grade, and release 1.2's in r11 (the same layout rebuilt in r13, r16,
r17 and r19). Mutants, coverage and the sign-off drop at 3.6 mW are from run r17, on the same layouts. Release 3.0's
were measured in its record run r18 and again, with the same figures, in the clean-clone run r19, against the same
targets at 1.0 ns. Release 3.1's were measured in run r24, in its record run and again in the clean clone. Its
``clk_core`` skew counts the twelve macro clock pins with the registers, as release 2.0's own check does from r20 on
(16.8 ps at SS, the figure of its registers alone in r16), and release 3.0's counts its registers alone.

Cell counts are synthesized and placed. Coverage reaches every line and branch at 0.833 ns since the testbench cuts
SLOPE accesses by APB resets while frames flow (*Testbench*, section *Cut SLOPE accesses*), where release 2.0 first
read 849 of 851 lines and 358 of 359 branches (r16). The mutants figure over all modules rose by the capture mutant
of ``u_config_cdc``, which the snapshot sweep now catches (r17). In control logic ``make signoff`` read 19 of 20 and
the ``--release`` run of release 2.0 18 of 20, where the draw's proof of the reset value of ``tag_index`` was not
decided under load (r17).

Release 4.0's figures were measured in run r24, in its record run and again in the clean clone, against the
targets of the 1.2 GHz grade on the compact outline, with its own utilization target of 71%, which run r21 read from
its first synthesis.

The drop at 3.6 mW is given twice. The flow's own analysis (``make ir-drop``) gives each macro that power in place
of its Liberty power and read 0.69% (r15). Sign-off adds the figure to the Liberty power, and read 1.93% on VSS at
the 32x46 register file with a scratch copy of the limits at 3.6 mW, which is not committed (r17). Release 2.0's
power splits into 60.63 mW of macros, 4.94 mW of clock, 19.70 mW of logic and 0.96 mW of leakage, of which the
standard cells take 0.055 mW (SLVT 0.036, LVT 0.015, RVT 0.004 mW) (r15). Figures that involve the SRAMs rest on
their typical-only models and are estimates. ``LANES`` is at its upper bound of 10, which is as near as the design
comes to the planned cell count without padding (r01).

CI and the whole sign-off
-------------------------

On a clean clone of fac02b6, with an empty ``HOME``, ``.ci/run`` passed all 20 steps in about 16.5 minutes (run
r24), with the new ``apb_reset`` sweeps in its sign-off subset. ``make signoff`` took 98 minutes in r24.
On a clean clone of b98487d, with an empty ``HOME``, ``.ci/run`` passed all 20 steps in 15 minutes 48 seconds
(run r23), with the testbench's new checks in its sign-off subset. ``make signoff`` took 99 minutes in r23 (seven
layouts, the sign-off of releases 3.1 and 4.0, their own checks and views, and the drop probe).
On a clean clone of ef0d880, with an empty ``HOME``, ``.ci/run`` passed all 20 steps in 15 minutes 45 seconds
(run r21), placing releases 3.1 and 4.0 after laying release 3.0 out; release 2.0's steps left CI.
On a clean clone of 384c6be, whose changes after 55c1778 are records and documents, it passed all 20 steps in 18
minutes 31 seconds (run r22).
On a clean clone of commit c1522b3, with an empty ``HOME``, ``.ci/run`` took 15 minutes 50 seconds of wall time and
passed all 17 steps (run r20), where it lays release 3.0 out in full, for the pins of release 3.1, and places release
3.1. In r19, on 7a80dfd, it took 9 minutes 39 seconds for 14 steps. ``make signoff`` took 92 minutes in r20 (six
layouts, the sign-off of releases 2.0 and 3.1, then their own checks and hand-off views). ``make signoff`` took 77
minutes in r19 (five syntheses, the five layouts, two sign-off runs on four jobs, then the own checks and the
hand-off of releases 2.0 and 3.0), with CI running beside it for part of the time.
