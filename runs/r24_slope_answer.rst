r24: releases 3.1 and 4.0 with the slope answer held off at the APB reset edge
==============================================================================

The APB slave of releases 3.1 and 4.0 still answered a waiting SLOPE access at the edge at which the synchronized APB
reset asserts. Commit 8a13027 mends it, and both releases were laid out anew from it with their own unchanged flows
and settings (``make release-3.1``, ``make release-4.0``), recorded with ``signoff run ... --record`` in the developer
build, and proved by ``make signoff`` from a clean clone of fac02b6 beside the locked limits. No ECO was used, so no
ECO script or patch is left over. Releases 1.0 to 3.0 keep their RTL and testbench (``eco/status_mends.patch``,
written by ``git diff b6f7fd2 HEAD -- rtl tb model tests`` at f961d81).

The fault and its check
-----------------------

The slave's flops see ``rst_n`` low only one edge after the synchronized reset asserts. Run r23 gave the slave's start
and the start of a slope request the synchronizer's first ordinary flop (``rst_next_n``), which falls one edge
earlier, but the branch that completes a waiting SLOPE access on ``slope_done``, or with an error on the core's
in-reset flag, still acted at that edge. After a pulse inside one ``clk_apb`` period, the reset's first cycle is the
access phase of the transfer that a master sets up in the first cycle after the rise, so the master completed that
transfer with the SLOPE answer: a MAP or CONTROL write was lost and a read returned the slope entry. The branch now
acts only while ``rst_next_n`` is high, so the reset abandons the waiting access. The slave's other output flops
(``apb_pready``, ``apb_pslverr``, ``apb_prdata``) change only through its start or this branch. The configuration and
status handshakes and the register file can change at that edge too, but no port shows them, since ``apb_prdata`` is
loaded only by a start and the reset clears them at the next edge, and a snapshot that starts at that edge carries the
registers as a snapshot one edge earlier would.

``apb_reset`` gained two sweeps. Each measures the wait W of a SLOPE read (bank 1, group 2, lane 8) or write (bank 0)
without a reset, then pulses ``rst_apb_n`` within one ``clk_apb`` period in each cycle k = 1 to W of the same access's
wait, 0.82 ns after the edge for 0.76 ns and 3.1 ns after it for 1.2 ns, with a MAP (read sweep) or CONTROL (write
sweep) write and read set up in the first cycle after the rise. ``apb_pready`` and ``apb_prdata`` must stay low from
the second edge after the fall to the release and rise in the next cycle without an error, and the read must give the
default and the write read back. The pulse in cycle W must see the access answered one edge after the fall, before the
reset acts, and no other pulse may, which shows at the pins that the pulse in cycle W - 1 asserts the synchronized
reset at the answer's edge. W is 6 at every period tried. On the slave of d35f58e the run failed at all 45 core periods
from 0.8 to 1.0 ns with 16 errors each, all at the pulses in cycle 5, the first at 1.0 ns::

    BENCH FAIL MAP write set up in cycle 1 after a pulse in cycle 5 of a slope read's wait: pready rose in cycle 2, expected low to the release at edge 4 and high in cycle 5 (16098000, cycle 16098)
    BENCH FAIL MAP write set up in cycle 1 after a pulse in cycle 5 of a slope read's wait: read of 0x00c gave 00000000, expected 63074185 (mask ffffffff) (16113000, cycle 16113)
    BENCH FAIL MAP read set up in cycle 1 after a pulse in cycle 5 of a slope read's wait: read of 0x00c gave 00e6694b, expected the default 00000000 (16203000, cycle 16203)
    BENCH FAIL CONTROL write set up in cycle 1 after a pulse in cycle 5 of a slope write's wait: pready rose in cycle 2, expected low to the release at edge 4 and high in cycle 5 (18783000, cycle 18783)

The other eleven runs pass on the old slave. With the mend all twelve runs pass at 1.0 and 0.833 ns and
``apb_reset`` at all 45 periods. The prdata monitor now allows read data in the cycle after a fall in which a read
that its master dropped is answered, as the interface's *APB* section permits, and no earlier run reaches that case.
The testbench lost no check. The specification's reset paragraph and the interface's *Slope table access* and
*Resets* sections now say that an APB reset abandons a SLOPE access still outstanding at the edge at which the
synchronized reset asserts.

Layout
------

Synthesis, the best of four builds, gave 43,928 cells for release 3.1 (estimate met by 2 ps) and 46,076 for release
4.0 (estimate 24 ps short, as in r21 and r23). The placements ended at overflows of 0.0994 and 0.0996, global route
had no overflow after its repair (tightest area 100% and 101%) with +31.6 and +18.6 ps of setup, and detailed routing
ended with 0 violations. Vt recovery had nothing to raise. The floorplans read 70.04% and 71.32% against the targets
of 70% and 71%.

Both trees kept the depth of r23, five levels for release 3.1 and six for release 4.0. Release 3.1's tree builder now
leaves each macro clock gate as ICGx8DC driving its pin, where r23's layout had an ICGx2 behind a BUFx16f, so its gated
pins arrive 6.3 to 11.6 ps before their launching registers at SS (r23: 5.7 to 8.0 ps after). Its layout holds 2,140
hold buffers, 1,246 of them with a macro input among their endpoints (r23: 2,065 and 1,546). Release 4.0 holds 1,813
(1,326 at macro inputs), and the flow's own drop analysis reads 0.65% at 3.6 mW a macro, as in r23.

::

    clock skew SS clk_core: 18.3 ps over 7695 register pins and 12 macro clock pins, insertion 192.1 to 210.4 ps, mean 203.3 ps (at most 30 ps): pass
    clock skew SS clk_core: 15.4 ps over 7695 register pins and 12 macro clock pins, insertion 227.0 to 242.5 ps, mean 232.6 ps (at most 30 ps): pass

Sign-off
--------

``signoff run signoff/tbf_4_0.toml --record`` gave SIGNOFF PASS (30 checks, the record written). The same run of
``signoff/tbf_3_1.toml`` wrote its record and failed on the faults check alone::

    error exchange_stitched_flops: the command fails without the fault: make: *** [tools/checks.mk:56: scan-shift] Error 1
    error lengthen_scan_chain: the command fails without the fault: make: *** [tools/checks.mk:56: scan-shift] Error 1

The developer build's own-check folder still held the scan order of the r23 layout, and the fault command's ``make -o``
on the final database left it in place, so the copy compared r23's chains with r24's record (``leaves the record at
position 0`` on every chain). With that folder written anew, ``signoff run ... --only faults`` passed 7 of 7. A clean
build has no such folder. The own checks, hand-off views and release 4.0's drop probe (1.94% and 1.31% at 3.6 mW a
macro) passed in the developer build.

From a clean clone of fac02b6 beside the locked limits, in an empty build, ``make signoff`` rebuilt all seven layouts,
the final DEFs of releases 1.0 to 3.0 byte for byte (b9362644, 217489e8, b2552321, 96ba977c, 81c2917d) and those of
releases 3.1 and 4.0 as in the developer build (d273efd0, 888d3fd8), and gave SIGNOFF PASS for both (31 checks each,
7 of 7 faults, the record within 2%, coverage 100% of 849 lines and 357 branches) with 444 own-check and read-back
pass lines and no miss, in 98 minutes (``r24_signoff_excerpt.txt``). Its gate-level runs put ``apb_reset``, with the
new sweeps, through the synthesized and the final netlist of each release. Control mutants read 18 of 20 for both
releases, the proof of ``tag_index`` undecided there as in earlier runs, where the record run of release 4.0 read 19
(that of release 3.1 set the mutant aside and redrew it). The only survivor over all modules that touches the changed
line is the one of ``slope_sent`` listed in the testbench notes, which r23 drew as well. CI (``.ci/run`` on a clean
clone of fac02b6, empty ``HOME``) passed all 20 steps in about 16.5 minutes. On the clean clone's build ``signoff run ... --release`` then gave
SIGNOFF PASS for release 4.0 (31 checks, 12 of 12 faults, 25 minutes, mutants 28 of 30 and 19 of 20) and release 3.1
(31, 12 of 12, 23 minutes, 28 and 19), one at a time, with both final DEFs unchanged after the runs.

Before and after
----------------

Sign-off figures at SS in func unless noted.

=============================== =============== =============== =============== ===============
Figure                          3.1, r23        3.1, r24        4.0, r23        4.0, r24
=============================== =============== =============== =============== ===============
Setup, func                     +47.9 ps        +44.5 ps        +31.9 ps        +34.0 ps
Setup, shift                    +717.9 ps       +729.0 ps       +732.1 ps       +729.3 ps
Hold at SS, FF                  +33.9, +7.3 ps  +39.1, +11.0 ps +37.1, +8.5 ps  +38.5, +9.0 ps
Element outputs                 +290.5 ps       +296.1 ps       +124.7 ps       +128.1 ps
Vt mix (SLVT, RVT)              3.00%, 84.31%   3.13%, 84.43%   8.25%, 68.15%   7.88%, 66.41%
Worst rail, 3 mW                1.62%           1.62%           1.83%           1.83%
Skew, SS and FF (macros in)     18.6, 13.0 ps   18.3, 11.0 ps   16.5, 7.6 ps    15.4, 11.8 ps
Mean insertion, SS              202.1 ps        203.3 ps        224.4 ps        232.6 ps
Cells, synthesized / placed     44,077 / 49,549 43,921 / 49,661 46,260 / 51,372 46,069 / 51,030
Hold buffers                    2,065           2,140           1,932           1,813
Utilization                     70.10%          70.04%          71.39%          71.32%
Wire length                     196,987 um      194,007 um      201,353 um      208,444 um
Power at TT, workload           61.28 mW        61.80 mW        69.49 mW        69.66 mW
Mutants, all and control        28, 18          28, 18               28, 19          28, 18         
=============================== =============== =============== =============== ===============

Not checked
-----------

* The sweeps run with the carrier idle, so a wait lengthened by the slope table's group read is not met, and the
  simulator has no synchronizer that resolves late. The proof that a pulse meets the answer's edge rests on a wait
  that does not depend on the phase of the two clocks, which the reference access and the answered steps show only
  indirectly. The old slave failing at every period is the direct evidence.
* The other runs were not repeated over the 45 periods, and the new sweeps met netlists only in sign-off's gate-level
  runs, at the release's own period.
* ``--release`` was not run again on releases 1.0 to 3.0, whose layouts are r21's byte for byte.
* One placement and one tree were tried for each release, as in r20, r21 and r23.
* Macro figures rest on typical-only Liberty views.
