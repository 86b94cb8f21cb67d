r10 and r11: release 1.2, saturating error counters on four spares
===================================================================

Release 1.2 makes the three error counters stop at 255 and raises ID to 0x54424603 with four ``AO22x1`` spares of
release 1.1, wired on its routed database without adding, removing, moving or resizing a cell.

r10 cloned commit 3fb0fae (design 325ccf7) beside the locked limits with an empty ``build/``. ``make signoff``
rebuilt the three layouts to GDS in 31.2 minutes: release 1.0's final DEF has md5 b9362644b65866a2ffab740f79d58280
and release 1.1's 217489e828746d7e84903ed0b48e5fe9, as in r09, and release 1.2's b2552321e76d133a9e6a2ea23cbe57f0,
as in the working checkout. The own checks passed and every hand-off view was built and read back, but the
sign-off gave SIGNOFF FAIL on two checks:

* faults: with three releases built the project passes 3 GB, so the sign-off's copies left out every built file
  over 1 MB, and the floorplan check and the utilization check failed in the clean copy for want of the placed DEFs.
  Each fault now lists the files that its check reads (commit 9cb3c80), and ``--only faults`` then passed on the
  same build.
* record: the wire length, 214,376 um, lay 2.03% over the 210,105 um recorded on release 1.0. It had already risen
  1.8% with release 1.1 and was not recorded then. ``--only routing --record`` renewed it (commit 40d4fd5).

r11 cloned commit 40d4fd5 anew and repeated ``make signoff`` and then ``signoff run signoff/tbf.toml --release`` on
the same build. ``make signoff`` rebuilt the three layouts with the same three DEFs and gave SIGNOFF PASS, 31
checks passed and antenna, rebuilt and levels not applicable, with the record passing on all 19 figures; the own
checks passed (84 pass lines, no miss) and every hand-off view was built and read back, in 30.0 minutes. The
release run gave SIGNOFF PASS with 31 checks passed, nothing pending and all seven planted faults caught, in 20.7
minutes (``r11_release_excerpt.txt``).

The change
----------

The wiring stage found every named driver and load pin as ``eco/error_counters.spares`` gives them and took the
nearest free ``AO22x1`` to the centre of each function's pins (``spares.rpt``, written by the stage):

==================== ================= ================ ========= ==========================================
Function             Spare             Place, um        From, um  Output replaces
==================== ================= ================ ========= ==========================================
cadence errors hold  spare_ao22x1_34   (21.90, 47.38)   7.5       ``_007705_`` at ``_055136_/B``
missing strobes hold spare_ao22x1_33   (9.21, 46.84)    8.8       ``_007706_`` at ``_055161_/B``
rate errors hold     spare_ao22x1_23   (21.68, 34.42)   8.9       ``_007707_`` at ``_055185_/B``
ID bit 0             spare_ao22x1_01   (22.22, 7.96)    2.6       ``eco__009799_`` at ``eco__052651_/A2, A3``
==================== ================= ================ ========= ==========================================

68 ``AO22x1`` and all 72 ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2`` and ``DFFHQNx1`` spares are left. Twenty nets
gained or lost a pin, 16 of them had wires, which the stage removed, and the router laid them and the four new
outputs again with every cell and filler in place: 0 violations in its last pass, and the 133 markers inside cells
and fill that release 1.1's runs also report. No repair was needed. The flow's own timing after the route read
+37.4 ps setup and +10.0 ps hold, as release 1.1's.

The worst paths through each spare, from ``make worst-paths`` with sign-off's parasitics:

================= ========== ========== ========== ========== ===================================================
Spare             Setup SS   Setup FF   Hold SS    Hold FF    Worst setup path at SS
================= ========== ========== ========== ========== ===================================================
spare_ao22x1_34   339.4 ps   665.1 ps   210.8 ps   95.2 ps    cadence count bit 0 to bit 2
spare_ao22x1_33   296.9 ps   647.8 ps   220.2 ps   99.8 ps    missing strobe count bit 0 to bit 1
spare_ao22x1_23   266.2 ps   634.0 ps   241.2 ps   108.0 ps   rate count bit 0 to bit 5
spare_ao22x1_01   2249.4 ps  2529.8 ps  150.2 ps   70.3 ps    ``apb_paddr[3]`` to ``prdata[0]``
================= ========== ========== ========== ========== ===================================================

Each counter's loop now runs from bit 0 through the carry chain north to its spare and the hold gate beside the
event flops, and back south to the counter. The core status class lost 23.3 ps of setup at SS for it (289.5 to
266.2 ps) and keeps more than 200 ps over the block's worst path. No other class moved by more than 0.1 ps.

The GDS against release 1.1's, layer by layer (``layers.rpt``, from ``scripts/layer_changes.py``):

========================= ===================================================================================
Layers                    Result
========================= ===================================================================================
M2 to M7, V1 to V6        changed: 0.39, 0.80, 1.84, 6.40, 0.21 and 2.26 um2 of XOR on M2 to M7
M1                        4 shapes added inside existing M1 at the spares' pins, so the mask is the same
V7, M8, M9, V8            unchanged
base layers               unchanged: well, fin, gate, gate cut, active, implants, LIG, LISD, V0, SDT and the
                          threshold layers
========================= ===================================================================================

The flow routes signals on M2 to M7 only, so the new wires use those layers and M1 is touched only by pin access.
``changes.png`` draws the changed wires over the cell outlines around them.

The sign-off's frozen check compared the final layout with release 1.1's and kept base layers, ports, pins, pin
order, outline and clock trees, with no exception:

========================== ====== ======
Frozen figure              r09    r11
========================== ====== ======
cells_added                784    0
cells_removed              6      0
cells_resized              0      0
cells_moved                0      0
nets_rerouted              900    22
========================== ====== ======

r09's figures compare release 1.1 with release 1.0, r11's release 1.2 with release 1.1.

Before and after
----------------

=================================== ============================ ============================
Figure                              r09, release 1.1             r11, release 1.2
=================================== ============================ ============================
setup slack, func, SS               +49.1 ps                     +49.1 ps
hold slack, SS and FF               +30.3 ps and +9.7 ps         +30.3 ps and +9.7 ps
worst port budget slack             +281.0 ps (element outputs)  +281.0 ps (element outputs)
latency and spread                  528 cycles, 0                528 cycles, 0
frame interval and valid share      256 cycles, 100%             256 cycles, 100%
static drop, worst rail             2.08% (14.6 mV)              2.08% (14.6 mV)
power at the workload, TT           74.9 mW                      74.9 mW
die area                            21,786.5 um2                 21,786.5 um2
synthesized cells                   44,104                       44,095
placed cells, hold buffers          51,073, 1,987                51,073, 1,987
cell area                           7,549.9 um2                  7,549.9 um2
wire length                         213,960 um                   214,376 um
Vt mix, SLVT / LVT / RVT            3.27 / 10.27 / 86.45%        3.27 / 10.27 / 86.45%
router and DRC violations           0 and 0                      0 and 0
coverage, lines and branches        100%, 100%                   100%, 100% (851 and 359)
mutants caught, all and control     27/30, 19/20                 27/30, 19/20
spares used and left                0, 504                       4 ``AO22x1``, 500
=================================== ============================ ============================

The synthesized cells are those of each release's own synthesis, which sign-off compares the final netlist with;
the layout of release 1.2 has none of the cells that its synthesis changed.

Mutant draws
------------

On the release 1.2 sources (commit 6e9252d), ``--only design,bench,coverage,mutants -j 4``:

======= =============== ============== =========================================================================
Draw    All modules     Control logic  Survivors
======= =============== ============== =========================================================================
default 27 of 30        19 of 20       the four of ``tb/README.rst``'s table, as in r09
seed 2  29 of 30        18 of 20       stage 2 delay read enable, ``u_status_cdc`` capture, one ``read_take``
                                       term
seed 3  28 of 30        19 of 20       a bit of ``u_rotate6``'s negation, the other ``read_take`` term,
                                       ``u_slope_cdc.send_ready``
======= =============== ============== =========================================================================

Seed 3's survivor in ``u_slope_cdc``'s finish term is caught by the short APB resets of ``slope_abort``, and the
testbench README answers the other six with their reasons. On release 1.1's testbench the same draws gave 29/30 and
18/20, and 28/30 and 18/20. A run of the default draw under load left the reset value of ``tag_index`` in
``tbf_reorder`` undecided where the others proved it equivalent, so its control figure can read 18 of 20.

Not checked here: figures that involve the SRAMs rest on their typical-only models and are estimates, the DRC deck
ran on 47 of the die's 234 windows, the kit's one set of extraction rules serves every corner, the kit has no
antenna rules, so the new wires' antenna ratios are not judged, and ``error_counts`` cannot wrap the frames-started
count within the testbench's time (16.8 million cycles).
