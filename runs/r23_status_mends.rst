r23: releases 3.1 and 4.0 with the APB reset and status mends
=============================================================

Three faults of the RTL that releases 3.1 and 4.0 share broke rules of *alresford-tbf interface* and of the
specification's *Crossings* section. Commit ed7e4d2 mends them at their causes, and both releases were laid out
anew from it with their own unchanged flows and settings (``make release-3.1``, ``make release-4.0``), recorded with
``signoff run ... --record`` in the developer build, and proved by ``make signoff`` from a clean clone of 7d5bbaa
beside the locked limits. No ECO was used. Releases 1.0 to 3.0 take the mends back (``eco/status_mends.patch``,
written by ``git diff b6f7fd2 HEAD -- rtl tb`` at 5a12013) and keep their RTL and testbench.

The faults and their checks
---------------------------

**A transfer at the edge at which the APB reset asserts.** ``tbf_reset_sync`` asserts its output at the second edge
after the pin falls, and the slave took a transfer on ``psel`` alone. A transfer set up in the cycle before that edge
was taken, answered with ``apb_pready`` and then undone by the reset, both for a pulse inside one ``clk_apb`` period
and for a longer one. The synchronizer now also gives its first ordinary flop (``rst_next_n``), which falls one edge
earlier, and the slave's start and the start of a slope access wait for it. The local registers and the STATUS bit 4
clear are taken through the same start. ``apb_reset`` gained two writes set up in the first cycle after the fall
(MAP after a pulse of 0.18 ns, CONTROL after one across three edges). Before the mend the run failed with::

    BENCH FAIL MAP write set up in cycle 1 after rst_apb_n falls: pready rose in cycle 2, expected low to the release at edge 4 and high in cycle 5
    BENCH FAIL MAP written in cycle 1 after rst_apb_n falls: read of 0x00c gave 00000000, expected 81283260 (mask ffffffff)
    BENCH FAIL CONTROL write set up in cycle 1 after rst_apb_n falls: pready rose in cycle 2, expected low to the release at edge 7 and high in cycle 8
    BENCH FAIL CONTROL written in cycle 1 after rst_apb_n falls: read of 0x008 gave 00000000, expected 0000015a (mask ffffffff)

**A status copy with the new bank and the swap still pending.** ``swap_pending`` compared the requested bank with
the bank committed before the group-0 read, so for one core cycle after each commit the pair was a state the core
never held. It now compares with the bank committed at the same edge. The counters of the copy are each a single
count and have no such lag. ``swap`` gained 100 swaps at the nominal cadence, each requested once STATUS shows the
last one done, with STATUS read back to back and the carrier's repeat set against the 7-period status round so that
the commits meet every core cycle of a round. Before the mend it failed at 1.0 ns with 7 reads (swaps 6, 41 and 76)
and at 0.833 ns with 5, the first::

    BENCH FAIL swap 6 to bank 1: STATUS reads 00000013, the new bank with the swap still pending

**The status handshake after a short core reset.** The status sender started a new copy three core cycles after
its own reset, while the APB side's synchronizer could still hold the request from before the reset high and take
the data as they changed. The sender's ``send_start`` is now held low while the core's in-reset flag is set, which
keeps its request low for at least 18 core cycles, and the handshake gained the assertion ``request_data_held``: the
sender's data hold while the receiver's synchronized request is high. The configuration and slope senders were
checked against the same case. They are on the APB side, and after an APB reset or an abort their request stays low
for at least two ``clk_apb`` periods, which the core's synchronizer always sees. ``resets`` gained 56 core resets of
0.4 core periods swept across a status round, with FRAMES, ERRORS and STATUS read after each and held to a copy that
the core held. Before the mend the assertion stopped the run (23 of the 56 steps fail at 1.0 ns, 21 at 0.833 ns)::

    %Error: tbf_cdc_handshake.sv:135: Assertion failed in tbf_tb.dut.u_status_cdc.request_data_held: 'assert' failed.

The existing runs ``error_counts`` and ``link_test`` at 1.0 ns and ``core_reset`` at 0.833 ns fired it as well.
After the mend every run of the twelve passes at all 45 core periods of the testbench's sweep from 0.8 to 1.0 ns,
and they take 3.35 s together at 1.0 ns (2.95 s before). The testbench lost no check.

Coverage
--------

The testbench had reached the receiver's abandoned-request branch only through a slope request that started at the
edge at which the APB reset asserts. With the mend a slope request falls at the earliest two ``clk_apb`` periods
after it rose, after the core's reply at every core period from 0.8 to 1.0 ns, and r23's record runs read 849 of 851
lines and 358 of 359 branches. The branch is excluded with that reason in both configurations; a first exclusion
that also named its body matched nothing and failed the check. Coverage then reads 100% of 849 lines and 357
branches for both releases.

Layout
------

Synthesis, the best of four builds, gave 44,084 cells for release 3.1 (estimate met by 1 ps) and 46,267 for release
4.0 (estimate 24 ps short, as in r21). The placements ended at overflows of 0.0991 and 0.0998, global route had no
overflow after its repair (tightest area 103% in both) with +34.0 and +19.9 ps of setup, and detailed routing ended
with 0 violations. Vt recovery had nothing to raise. The floorplans read 70.10% and 71.39% against the targets of 70%
and 71%.

The trees came out differently from r20 and r21 with the same settings. Release 3.1's has five levels, where r20's
had four, and spreads the registers and macro pins over 18.6 ps at SS (r20: 26.0). Its gates are still ICGx2 behind
one buffer each, and the gated pins arrive 5.7 to 8.0 ps after their launching registers (r20: 6.5 to 17.3). Release
4.0's has six levels (r21: five) with the same 15 ps bound and gate cell, a mean insertion of 224.4 ps (r21: 200.6)
and 16.5 ps with the macro pins (r21: 25.5). Its clock power rose from 5.15 to 5.56 mW.

::

    clock skew SS clk_core: 18.6 ps over 7695 register pins and 12 macro clock pins, insertion 193.8 to 212.5 ps, mean 202.1 ps (at most 30 ps): pass
    clock skew SS clk_core: 16.5 ps over 7695 register pins and 12 macro clock pins, insertion 217.5 to 234.0 ps, mean 224.4 ps (at most 30 ps): pass

Sign-off
--------

``signoff run signoff/tbf_3_1.toml --record`` and ``signoff/tbf_4_0.toml --record`` each gave SIGNOFF PASS (30 checks,
the record written) and renewed the rows of ``runs/signoff.csv``. Their own checks, hand-off views and release 4.0's
drop probe (1.94% and 1.31% at 3.6 mW a macro) passed. An edit of the testbench notes made the own checks rebuild
releases 3.0, 3.1 and 4.0 from synthesis in the developer build, and their final DEFs came out byte for byte (3.0
81c2917d, 3.1 be386b73, 4.0 f19778e7). From a clean clone of 7d5bbaa beside the locked limits, in an empty build,
``make signoff`` rebuilt all seven layouts, the final DEFs of releases 1.0 to 3.0 byte for byte (b9362644, 217489e8,
b2552321, 96ba977c, 81c2917d) and those of releases 3.1 and 4.0 as in the developer build, and gave SIGNOFF PASS for
both (31 checks each, 7 of 7 faults, the record within 2%, coverage 100% of 849 lines and 357 branches) with 444
own-check and read-back pass lines and no miss, in 99 minutes (``r23_signoff_excerpt.txt``). Control mutants read 18
of 20 for release 3.1 and 19 of 20 for release 4.0, whose proof of ``tag_index`` was decided there, where the record
run read 18. CI (``.ci/run`` on a clean clone of b98487d, empty ``HOME``) passed all 20 steps in 15 minutes 48
seconds. On the clean clone's build ``signoff run ... --release`` then gave SIGNOFF PASS for release 4.0 (31 checks,
12 of 12 faults, 30 minutes, mutants 28 of 30 and 18 of 20) and release 3.1 (31, 12 of 12, 29 minutes, 28 and 18), one
at a time, with both final DEFs unchanged after the runs.

Before and after
----------------

Sign-off figures at SS in func unless noted. The earlier layouts are release 3.1's of r20 and release 4.0's of r21.

=============================== =============== =============== =============== ===============
Figure                          3.1, r20        3.1, r23        4.0, r21        4.0, r23
=============================== =============== =============== =============== ===============
Setup, func                     +49.1 ps        +47.9 ps        +27.8 ps        +31.9 ps
Setup, shift                    +719.5 ps       +717.9 ps       +739.1 ps       +732.1 ps
Hold at SS, FF                  +39.0, +9.2 ps  +33.9, +7.3 ps  +32.2, +10.5 ps +37.1, +8.5 ps
Element outputs                 +278.4 ps       +290.5 ps       +124.3 ps       +124.7 ps
Vt mix (SLVT, RVT)              3.09%, 84.15%   3.00%, 84.31%   9.13%, 65.90%   8.25%, 68.15%
Worst rail, 3 mW                1.62%           1.62%           1.83%           1.83%
Skew, SS and FF (macros in)     26.0, 19.4 ps   18.6, 13.0 ps   25.5, 14.6 ps   16.5, 7.6 ps
Mean insertion, SS              207.3 ps        202.1 ps        200.6 ps        224.4 ps
Cells, synthesized / placed     44,034 / 49,508 44,077 / 49,549 46,092 / 50,997 46,260 / 51,372
Hold buffers                    2,090           2,065           1,795           1,932
Utilization                     70.08%          70.10%          71.34%          71.39%
Wire length                     201,937 um      196,987 um      198,373 um      201,353 um
Power at TT, workload           61.35 mW        61.28 mW        69.02 mW        69.49 mW
Mutants, all and control        28, 18          28, 18          28, 19          28, 19
=============================== =============== =============== =============== ===============

Not checked
-----------

* The status fault cannot show at the pins in simulation, since a copy is taken whole, so its check is the assertion
  alone. The pin checks after the short core resets were seen to fail only on a copy whose core reset kept the frame
  count.
* ``--release`` was not run again on releases 1.0 to 3.0, whose layouts are r21's byte for byte.
* One placement and one tree were tried for each release, as in r20 and r21.
* Macro figures rest on typical-only Liberty views.
