r12: trial layout at a core period of 0.833 ns
==============================================

The next speed grade runs ``clk_core`` at 1.2 GHz. r12 lays out release 1.2's RTL, unchanged, at a core period of
0.833 ns on the frozen floorplan, with the outline, pins, macros, utilization settings, scan chains, clock gates,
5% OCV and 30 ps of setup uncertainty of the releases, to measure the gap to the new clock. It is a trial and no
release. The APB clock, scan shift and every port budget keep their values, and nothing of this run is signed off.

The core period is now a variable of ``constraints/func.sdc``. ``CORE_PERIOD_PS`` in the environment sets the clock
and the four bounds that the file takes from one core period (the reset pins, the synchronizer inputs, the held
handshake data and the held slope answer). Without it they stay at 1000 ps, and a value that is not a whole number
of ps stops the constraints. ``make trial`` synthesizes with the variable set and runs the release stages' own
scripts into ``build/tbf/trial/`` up to global route, ``make trial-paths`` reports the worst paths there, and
``make trial-routed`` goes on through detailed route, routed repair, Vt recovery and the final DEF. The timing
figures come from three readings:

======================== ============================================ ===============================================
Reading                  Database and parasitics                      Reports
======================== ============================================ ===============================================
0.833 ns, global route   ``08_global_route``, parasitics estimated    ``scripts/worst_paths.tcl``
                         from the global routes
0.833 ns, routed         final DEF, sign-off's own extraction         ``signoff run --only slack`` on a scratch
                                                                      configuration with a core period of 0.833 ns
                                                                      (not committed), ``scripts/worst_paths.tcl``
1.0 ns, release 1.2      release 1.2's final DEF, sign-off's own      the same two, which reproduced r11
                         extraction
======================== ============================================ ===============================================

``r12_trial_routed.png`` shows the routed trial as ``flow/routed_picture.tcl`` draws it from the final database,
on the same floorplan as the releases, with the northeast keep-out empty.

Constraints
-----------

With the variable unset, ``make final release release-1.2`` rebuilt the three releases from an empty build folder
in 9.0 minutes, and the final DEFs are byte for byte those of r11: b9362644b65866a2ffab740f79d58280 (1.0),
217489e828746d7e84903ed0b48e5fe9 (1.1) and b2552321e76d133a9e6a2ea23cbe57f0 (1.2). On release 1.2, sign-off's
slack check read +49.067 ps setup and +9.729 ps hold, and its sdc, constrained and exceptions checks passed with
20 exceptions over 680 endpoints and a longest bound of 1 ns, as recorded.

Each tool was seen to take the trial's period. Synthesis reported its clock as 833 ps, and the trial's synthesis
target fails unless it does. The layout stages' reports time ``clk_core`` and the crossing bounds at 833.00 ps, and
sign-off's constraints as read hold ``create_clock -period 0.833000`` and bounds of 0.8330 ns. A period given in ns
(0.833) stopped both synthesis and the floorplan stage, and a synthesis that timed 1000 ps where 900 ps was asked
for was refused by the trial's target. The trial rebuilt byte for byte from an empty folder (netlist, global route
DEF and final DEF).

On the trial's scratch configuration the sdc, constrained and exceptions checks passed as well, with the same 20
exceptions over 680 endpoints and 33,624 timed endpoints, and with ``clk_core`` at 0.833 ns against a target of
0.833 ns. The shift constraints keep their own bounds of 1 ns, so sign-off's ``max_delays_ns`` reads 1.833 on the
trial against 1 on the releases, which appears to add the two distinct bounds.

Timing by class
---------------

Every class meets 0.833 ns at SS on both readings. The worst path of each class, in ps:

=================================== ============== =============== ==============
Class                               1.0 ns,        0.833 ns,       0.833 ns,
                                    release 1.2    global route    routed
=================================== ============== =============== ==============
FFT twiddle tables (4, 7)           +78.1          +18.8           +36.5
FFT twiddle trees (4, 7)            +49.1          +23.6           +33.9
FFT eighth turns (3, 6)             +62.2          +26.8           +36.2
FFT rotations by -j (2, 5, 8)       +135.6         +125.4          +133.1
FFT butterflies                     +69.9          +44.2           +55.1
rotator trees                       +49.9          +20.6           +34.2
broadcast copies                    +642.5         +451.6          +462.6
weight lanes                        +103.3         +58.4           +65.1
slope table                         +236.8         +115.6          +116.4
crossbar                            +58.0          +98.2           +95.3
macro inputs                        +148.4         +242.0          +254.3
macro outputs                       +636.1         +468.1          +468.3
carrier inputs                      +339.5         +183.2          +185.1
element outputs                     +281.0         +117.6          +124.3
APB inputs and outputs              +1826.0        +2025.7         +2032.2
scan inputs and outputs             +348.4         +144.6          +244.6
handshake data into ``clk_core``    +102.0         +101.9          +111.6
crossings, 1 ns or 0.833 ns bound   +621.5         +211.5          +291.7
=================================== ============== =============== ==============

The worst path of each class at global route, with the cells after the launching flop, their delay, the wire delay
and the launching flop's clock-to-output (``build/tbf/trial/paths/worst_paths.log``):

=========================== ================================================ ===== ====== ===== ======
Class                       Path                                             Cells Logic  Wires Launch
=========================== ================================================ ===== ====== ===== ======
FFT twiddle tables          ``u_rotate4.sine_index`` to ``sine_digits``      10    558.8  5.9   162.2
FFT twiddle trees           ``u_rotate7.sine_digits`` to ``re_saved``        16    594.6  13.5  106.7
FFT eighth turns            ``u_rotate6.count`` to ``im_saved``              14    627.9  7.8   84.6
FFT butterflies             ``u_rotate3.out_re`` to stage 3 ``write_data``   16    609.5  3.1   113.8
rotator trees               lane 8 ``sin`` to ``re_sum_q``                   12    553.7  6.2   155.5
weight lanes                lane 6 ``accumulator`` to ``cosine``             11    551.9  3.3   145.0
crossbar                    lane 0 ``out_valid`` to ``port_i``               12    534.4  19.3  102.2
broadcast copies            ``source_q`` to ``copy_q``                       3     148.1  5.7   113.8
macro inputs                reorder ``ram_whigh`` to ``wmask_in``            5     391.2  6.9   101.4
macro outputs               reorder read data to ``word_data``               1     35.6   0.2   239.8
element outputs             ``elem_frame[0]`` register to its pin            2     81.2   1.1   104.2
handshake data              ``u_config_cdc.receive_data`` to ``port_q``      9     537.1  14.5  97.6
=========================== ================================================ ===== ====== ===== ======

Wires take 25 ps or less on every path above, so logic depth sets each class and placement has little to give.
The exception is a heavily loaded launching flop, which costs 40 to 60 ps over a lightly loaded one. That is the
twiddle table index, which drives the whole table, and the weight registers, which drive about 24 partial-product
gates each. At 1.0 ns the worst paths of the same classes used 620 to 740 ps of logic. At 0.833 ns the flow's repair
brought them to 530 to 630 ps with faster cells, and the ten worst endpoints at global route all lie in the FFT
rotations and the rotator trees:

.. code-block:: text

   1        18.8  u_fft.u_rotate4.sine_index[2]$_DFF_P_/QN        u_fft.u_rotate4.sine_digits[4]$_DFF_P_/D     FFT rotations
   2        20.6  u_weight_gen.g_lane[8].u_lane.sin[2]$_DFF_P_/QN u_lane[8].u_rotator.re_sum_q[10]$_DFF_P_/D   rotator trees
   3        23.6  u_fft.u_rotate7.sine_digits[0]$_DFF_P_/QN       u_fft.u_rotate7.re_saved[14]$_DFF_P_/D       FFT rotations

Sign-off's slack check on the routed trial, on the scratch configuration:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 205 s
           note: paths that touch fakeram7_64x256, fakeram_256x64, fakeregfile_128x64 and 2 more are estimates: the timing views are typical only
   figures: period_ns=0.833 setup_slack_ns=0.03388 hold_slack_ns=0.008973

The flow's own figures on the way were +18.1 ps setup and +10.0 ps hold after global route, and +24.8 ps and
+9.2 ps after detailed route on its own extraction. Sign-off's extraction read 9 ps better again, much as it read
+49.1 ps where the flow had +37.4 ps on release 1.2.

Macros
------

All five macros have the same typical-only view, so these figures are estimates. The SDC's 10% late derate acts on
cell delays, which takes the access time from 218 to 239.8 ps, and leaves the setup time at 50 ps, as the timer reads
it.

============================== ============ =========== ============== ================= ================
Macro figure                   Liberty      With derate Room at 833 ps Worst path        Slack, routed
============================== ============ =========== ============== ================= ================
access, clock to read data     218 ps       239.8 ps    563 ps         1 cell, 35 ps     +468.3 ps
setup of every input           50 ps        50 ps       753 ps         5 cells, 385 ps   +254.3 ps
minimum period                 157 ps       157 ps      676 ps                           +676 ps
============================== ============ =========== ============== ================= ================

The room is what the period leaves after the setup uncertainty and the macro's own figure, for the wire, logic and
flop on the other side. Every macro input and output is registered beside its macro, so neither side comes near
the clock.

Hold, Vt mix and area
---------------------

Hold is met at both corners. At FF the worst path ends on a scan input in the reorder at +9.0 ps (release 1.2:
+9.7 ps, also on a scan input), the 756 macro inputs hold by 12.7 ps or more, and the element outputs by 52.7 ps. At
SS the worst hold is +34.4 ps (release 1.2: +30.3 ps).

================================= ========================== ===========================
Figure                            release 1.2, 1.0 ns        r12, 0.833 ns
================================= ========================== ===========================
setup, func, SS                   +49.1 ps                   +33.9 ps routed, +18.8 ps at
                                                             global route
hold, SS and FF                   +30.3 and +9.7 ps          +34.4 and +9.0 ps routed
Vt mix, SLVT / LVT / RVT          3.27 / 10.27 / 86.45%      8.17 / 17.97 / 73.87%
SLVT and RVT in the lanes         3.0 to 4.2%, 79 to 81%     9.6 to 15.8%, 54 to 60%
SLVT and RVT in the FFT           3.99%, 84.91%              8.25%, 72.59%
synthesized cells, synthesis's    44,102                     46,061
count
synthesized cell and macro area   9,720.4 um2                9,933.2 um2
placed cells                      51,073 (504 spares)        50,953 (no spares)
cell area                         7,549.9 um2                7,606.6 um2
clock tree cells                  265                        405
hold buffers                      1,987                      2,178
utilization at the floorplan      54.02%                     54.73%
wire length, detailed route       214,376 um (release 1.0    211,921 um
                                  210,105 um)
global route overflow             0                          0, tightest spot 103% (south edge)
router violations                 0                          0
================================= ========================== ===========================

The Vt mix is what the flow's repair reached. It stands at global route as in the final DEF, because Vt recovery
found nothing to raise (SLVT 8.17% is under 28% and RVT 73.87% over 30%). The release 1.2 column's cells, area and
wire length include release 1.1's ECO and its spares, which the trial, laid out from the head's RTL in one pass,
does not have. Its utilization and clock tree figures are those of release 1.0's layout, on which it is built, and
its synthesis figures are those of its own synthesis at 1.0 ns. The utilization check and the floorplan check passed
on the trial (54.73%, within a point of 54%, and 16 chains of 7,949 scan flops).

What would close it
-------------------

Nothing misses at 0.833 ns, so no RTL cut is needed at this reading. The thinnest classes keep 34 to 55 ps routed
against 49 to 78 ps at 1.0 ns. The first remedy for margin is a faster threshold. The flow repairs setup only to a
margin of 5 to 10 ps, and SLVT has 20 points left under its ceiling, so a larger setup margin in repair needs no RTL
change. Duplicating the twiddle index and weight registers would take the heavy launches off the tables and trees.
Should a class still miss at sign-off, these cuts would close it, against the 32 cycles left under 560:

=============================================================== ======================= ==========
Cut                                                             Classes                 Latency
=============================================================== ======================= ==========
the twiddle table holding Booth digits in place of the cosines  FFT twiddle tables      0
a register inside each twiddle's carry-save tree                FFT twiddle trees       +2
a third register in each eighth turn                            FFT eighth turns        +2
a register at the input of stage 3, whose loop keeps its length FFT butterflies         +1
a fourth rotator stage inside the carry-save tree, on every     rotator trees           +1
lane alike
a third quarter-wave table stage, with the reorder's ahead tags weight lanes            0
one cycle earlier
=============================================================== ======================= ==========

All of them together cost 6 cycles, which makes 534 of 560 and leaves 26. The FFT would then take 288 cycles
against its budget of 287 in *alresford-tbf specification*, section *Latency*, and the rotator 4 against 4, so the
butterfly cut is the one that would overrun a part's budget, while the total stays under the budget's 539. Port
paths, crossings, macros and the broadcast have 100 ps or more and need nothing.

Not checked
-----------

Only the slack, sdc, constrained and exceptions checks of sign-off ran on the trial, on a scratch configuration,
with the utilization and floorplan checks. No testbench, gate-level simulation, equivalence check, DRC, LVS,
electrical, clock, power or static drop check ran at 0.833 ns. Power and drop were not measured. Their switching
part grows with the clock, so release 1.2's 74.9 mW and 2.08% worst rail would rise by at most a fifth, to about
90 mW and 2.5%, which is an estimate only. The latency of 528 cycles is the RTL's, which the trial did not change,
and the cuts above are worked out from the RTL and were neither written nor simulated. Every figure that touches a
macro rests on its typical-only view, the kit has one set of extraction rules for every corner, and a 1.2 GHz
release built as an ECO on release 1.1 would also carry its 504 spares.
