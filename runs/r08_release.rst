r08: release 1.1, the link test as an ECO
=========================================

Release 1.1 puts the link test pattern into release 1.0's routed database as a functional ECO. Commit 803ccd9 was
cloned beside the locked limits with an empty ``build/``. ``make signoff`` rebuilt release 1.0 (its final DEF equal
to a clean build of 33275e7, md5 b9362644b65866a2ffab740f79d58280), synthesized the patched RTL, ran the ECO stages
to GDS and then ``signoff run signoff/tbf.toml``, in 27.7 minutes. Every check passed except the record, on two
figures that the change had moved beyond its 2%: 44,104 synthesized cells against 45,409, and 680 excepted
endpoints against 676. The own checks passed and every hand-off view was built and read back.
``signoff run --only size,exceptions,constrained,slack,power --record`` and ``--only placement --record`` on the same
build renewed ``runs/signoff.csv`` (commits fdcba75 and 6ae4ff4). ``signoff run
signoff/tbf.toml --release`` then ran on the same build at commit 6ae4ff4 and gave SIGNOFF PASS, 31 checks passed
and antenna, rebuilt and levels not applicable, in 21.1 minutes. All seven planted faults were caught, among them
the two new ones of the stricter own checks (``r08_release_excerpt.txt``).

============================== ====================================================================
Fault                          Caught by
============================== ====================================================================
``apb_pins_west``              floorplan check: ``on the west side, not south``
``wide_outline``               utilization: ``(target 54% within 1 point): miss``
``slvt_swap``                  Vt mix: ``(at most 28%): miss``
``unscan_flop``                scan shift: ``0 scan inputs after``
``tie_core_reset``             four-state reset check: ``elem_valid running: unknown in 2000 ...``
``exchange_scan_flops``        scan shift: ``... holds the bits of chain 9 position 100: miss``
``untie_port_reset``           four-state reset check: ``elem_valid with the core reset alone from X:
                               unknown in 1 ...``
============================== ====================================================================

The ECO
-------

The patch stage gives the new netlist the start's scan flops and chains and brings it into the final database with
every start cell fixed. The netlist tool keeps every cell whose signal still serves and proves the rest by function.

A first trial, on RTL that folded the pattern into the lane select, replaced the port data registers' whole cones:
980 cells added and 738 removed, all next to the crossbar below the keep-out. The router stopped after four passes
with 10,004 violations, every one of them in x = 140 to 170 um, y = 30 to 50 um, the crowded area that the
specification's floorplan already names. The RTL was then written so that each port's steered data and open
condition are kept nets, equal by function to the D inputs of release 1.0's data registers. The patch then kept the
whole lane select and put one choice in front of each data register:

================================ ========================================================================
Stage                            Result
================================ ========================================================================
patch                            240 inputs of registers, macros and ports take another signal, 4,213 nets
                                 proved equal, 286 cells added and 6 removed, 2 new loads of ``apb_paddr``
                                 moved behind their port buffers, 72 spare kits (504 cells)
scan                             12 new flops into the shortest chains of their clock: ``clk_core`` chains of
                                 512 and 513 flops, the ``clk_apb`` chain 258
clock                            each new flop on the leaf net whose driver is nearest, 3.9 to 9 um away
route                            0 violations; setup -989.3 ps, because the link test select drives 195
                                 loads through one small inverter
repair                           6 cells added with every start cell untouchable; setup +37.4 ps and hold
                                 +10.0 ps in the flow's own timing, 0 violations
final                            51,073 cells, 7,549.9 um2 of cells, 1,987 hold buffers
================================ ========================================================================

The sign-off's frozen check compared the final layout with release 1.0's: no change to ports, pins, pin order,
outline or placement, and the clock trees unchanged but for the listed new sinks.

========================== =========
Frozen figure              r08
========================== =========
cells_added                784
cells_removed              6
cells_resized              0
cells_moved                0
nets_rerouted              900
========================== =========

Before and after
----------------

=================================== ============================ ============================
Figure                              r07, release 1.0             r08, release 1.1
=================================== ============================ ============================
setup slack, func, SS               +49.1 ps                     +49.1 ps
hold slack, SS and FF               +30.3 ps and +9.7 ps         +30.3 ps and +9.7 ps
worst port budget slack             +281.5 ps (element outputs)  +281.0 ps (element outputs)
latency and spread                  528 cycles, 0                528 cycles, 0
frame interval and valid share      256 cycles, 100%             256 cycles, 100%
static drop, worst rail             2.08% (14.6 mV)              2.08% (14.6 mV)
power at the workload, TT           74.9 mW                      74.9 mW
die area                            21,786.5 um2                 21,786.5 um2
synthesized cells                   45,409                       44,104
placed cells, hold buffers          50,295, 1,987                51,073, 1,987
cell area                           7,465.3 um2                  7,549.9 um2
Vt mix, SLVT / LVT / RVT            3.32 / 10.35 / 86.33%        3.27 / 10.27 / 86.45%
router and DRC violations           0 and 0                      0 and 0
coverage, lines and branches        100%, 100%                   100%, 100% (851 and 359)
mutants caught, all and control     27/30, 18/20                 26/30, 18/20
clock registers, ``clk_core``       7,685, skew 22.9 ps (SS)     7,695, skew 23.2 ps (SS)
clock registers, ``clk_apb``        260, skew 6.2 ps (SS)        262, skew 6.0 ps (SS)
=================================== ============================ ============================

The worst slack of each path class, from ``make worst-paths`` with sign-off's parasitics (r07 read the hand-off
parasitics of the same layout). Scan shift paths are left out here; their worst hold is +30.3 ps at SS and +9.7 ps
at FF in both runs.

=================== ================= ================= ================= =================
Class               Setup SS          Setup FF          Hold SS           Hold FF
=================== ================= ================= ================= =================
FFT rotations       49.1 / 49.1       492.4 / 492.4     55.6 / 55.6       17.4 / 17.4
rotator trees       49.6 / 49.9       505.3 / 505.2     44.0 / 44.0       15.2 / 15.2
crossbar            170.0 / 58.0      549.1 / 498.5     70.3 / 70.4       25.7 / 25.7
FFT butterflies     70.0 / 69.9       497.1 / 497.0     44.0 / 44.0       14.1 / 14.1
crossings           201.6 / 102.0     576.9 / 530.9     41.3 / 41.1       12.3 / 12.2
weight lanes        103.0 / 103.3     533.0 / 533.2     48.2 / 48.2       18.3 / 18.3
macro inputs        148.4 / 148.4     564.5 / 564.5     91.0 / 91.0       14.3 / 14.3
port paths          281.5 / 281.0     384.0 / 383.8     41.3 / 41.1       11.5 / 11.5
broadcast copies    643.1 / 642.5     822.8 / 822.5     52.7 / 52.4       16.1 / 15.9
=================== ================= ================= ================= =================

Each cell gives r07 / r08 in ps. Only the crossbar and the crossings into it moved. The crossbar's worst path now
runs from lane 0's frame mark through the boundary, the link test select and the new choice into ``port_q[25]``: 14
cells and 733 ps of logic, 58.0 ps of slack, 112 ps less than before and still 8.9 ps above the block's worst path.
The crossing class's worst path runs from the received snapshot's map through the pattern's lane field into the same
register and keeps 102.0 ps. Logic depth limits every class but the ports, as in r07.

Not checked here: figures that involve the SRAMs rest on their typical-only models and are estimates, the DRC deck
ran on 47 of the die's 234 windows, the kit's one set of extraction rules serves every corner, and the wire length
(213,960 um against 210,105 recorded, within the record's 2%) was not recorded again. The ECO stages gave
the same final DEF in the working checkout and in the clean clone (md5 217489e828746d7e84903ed0b48e5fe9).
