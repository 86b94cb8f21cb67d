r06: the frozen design from a clean checkout
============================================

r05 ran on commit 89741aa, before the outline was frozen in the floorplan script. r06 rebuilt the design from a
fresh clone of commit 7b78633 with an empty ``build/``: ``make signoff`` ran synthesis, every layout stage to the
GDS, the whole ``signoff run signoff/tbf.toml`` and the own checks. It gave SIGNOFF PASS with 28 checks passed, and
the own checks passed (``r06_signoff_excerpt.txt``). The layout took 80 s, the sign-off 22.5 minutes on four jobs.
The lock check was not applicable, because the clone had no locked limits beside it, and the faults check had no
entry yet. The outline is now also a goal of the locked limits (die area at most 21,786.5 um2), which passed.

Every main figure equals r05's, so the record check passed on all 19 figures and ``runs/signoff.csv`` was not
written again. Rebuilding the routed stages after later changes that only add reports gave the same final DEF,
byte for byte.

======================================= ================= =================
Figure                                  r05               r06
======================================= ================= =================
setup slack, func, SS                   +49.1 ps          +49.1 ps
hold slack, func, SS and FF             +30.3, +9.7 ps    +30.3, +9.7 ps
static drop, worst rail                 2.08% (14.6 mV)   2.08% (14.6 mV)
power at the workload                   74.9 mW           74.9 mW
die area                                21,786.5 um2      21,786.5 um2
placed cells, hold buffers              50,295, 1,987     50,295, 1,987
Vt mix, SLVT / LVT / RVT                3.32 / 10.35 /    3.32 / 10.35 /
                                        86.33%            86.33%
router and DRC violations               0 and 0           0 and 0
mutants caught, all and control         27/30, 18/20      27/30, 18/20
coverage, lines and branches            100%, 100%        100%, 100%
======================================= ================= =================

Worst paths
-----------

``make worst-paths`` times the final netlist with sign-off's parasitics and 5% OCV. Its worst slacks equal
sign-off's on the same paths (setup +49.1 ps at SS, hold +30.3 ps at SS and +9.7 ps at FF). The ten worst setup
endpoints at SS in ``func``:

=== ======== ================================================================= ===============
#   Slack    Start and end                                                     Class
=== ======== ================================================================= ===============
1   49.1 ps  ``u_fft.u_rotate7.sine_digits[13]`` to ``im_saved[11]``           FFT rotations
2   49.4 ps  same start to ``u_rotate7.im_saved[16]``                          FFT rotations
3   49.6 ps  ``u_broadcast.copy_i[71]`` to ``u_lane[9].u_rotator.im_sum_q[9]`` rotator trees
4   52.1 ps  same start to ``u_lane[9].u_rotator.im_sum_q[8]``                 rotator trees
5   52.4 ps  ``u_rotate7.sine_digits[13]`` to ``im_saved[10]``                 FFT rotations
6   56.2 ps  ``u_rotate7.cosine_digits[15]`` to ``re_saved[18]``               FFT rotations
7   56.6 ps  ``u_rotate4.cosine_digits[9]`` to ``im_saved[12]``                FFT rotations
8   56.8 ps  ``u_rotate7.cosine_digits[15]`` to ``im_saved[17]``               FFT rotations
9   57.0 ps  ``u_rotate7.cosine_digits[12]`` to ``re_saved[12]``               FFT rotations
10  57.2 ps  ``u_rotate4.cosine_digits[9]`` to ``im_saved[14]``                FFT rotations
=== ======== ================================================================= ===============

Each class keeps this much setup slack at SS, on its own worst path:

================== ======== ==================================================================================
Class              Slack    What limits it
================== ======== ==================================================================================
FFT rotations      49.1 ps  logic depth: 19 cells and 737 ps in the twiddle multiply of stage 7, 2 ps of wire;
                            the eighth-turn trees keep 62 to 64 ps and the -j rotations 136 ps or more
rotator trees      49.6 ps  logic depth: 13 cells and 678 ps, launched 171 ps late by the broadcast copy's fanout
broadcast copies   643.1 ps not limiting: 3 cells, 132 ps
macro inputs       148.4 ps logic: 10 cells and 649 ps into a reorder macro's write mask, 50 ps macro setup
port paths         281.5 ps the 500 ps output budget of the element ports (carrier 339.7 ps, APB 1.8 ns)
crossings          201.6 ps logic behind the configuration handshake in ``clk_core``; the handshake data keep
                            622 ps (APB to core) and 768 ps (core to APB) of the 1.0 ns bound
================== ======== ==================================================================================

The FFT butterflies keep 70.0 ps and the weight lanes 103.0 ps. Wire is at most about 32 ps on any class's worst
path, so logic depth limits every class except the ports. The five worst hold endpoints at each corner all end at
scan inputs, which sign-off times with ``scan_en`` held low as well:

========== ======== ================================================================================
Corner     Slack    Start and end
========== ======== ================================================================================
SS         30.3 ps  ``g_lane[4].slope_q[7]`` to ``g_lane[6].load_q`` (SI)
SS         30.6 ps  ``g_lane[4].slope_q[1]`` to the slope table's ``ram_wdata[182]`` (SI)
SS         30.8 ps  ``g_lane[4].offset_q[0]`` to ``ram_wdata[166]`` (SI)
SS         36.3 ps  ``g_lane[7].offset_q[9]`` to ``ram_wdata[237]`` (SI)
SS         36.5 ps  ``g_lane[4].slope_q[3]`` to ``ram_wdata[165]`` (SI)
FF         9.7 ps   ``g_lane[7].slope_q[11]`` to ``g_lane[4].slope_q[9]`` (SI)
FF         9.8 ps   an FFT stage 4 delay-line register to another of the same line (SI)
FF         10.0 ps  the slope table's ``entries[158]`` to ``g_lane[3].offset_q[8]`` (SI)
FF         10.1 ps  the slope table's ``access_rdata[2]`` to ``entries[82]`` (SI)
FF         10.1 ps  ``g_lane[4].slope_q[1]`` to ``ram_wdata[182]`` (SI)
========== ======== ================================================================================

The flow repairs hold to a margin of 10 ps after the tree and 8 ps after routing, and the short scan hops between
neighbouring flops are the paths that use it up. The macro inputs keep 14.3 ps of hold at FF.

Clocks at the ports and the macros
----------------------------------

From the project's clock report on the final netlist with sign-off's parasitics (midpoint of early and late
arrival, ps):

===================== ======= ===== ======================= ======== ======================= ========
Registers             Clock   Count SS insertion (mean)     SS skew  FF insertion (mean)     FF skew
===================== ======= ===== ======================= ======== ======================= ========
all                   core    7,685 197.7 to 220.6 (209.4)  22.9     108.6 to 119.5 (113.9)  10.9
all                   APB     260   134.6 to 140.8 (138.2)  6.2      72.1 to 76.2 (73.6)     4.1
carrier inputs        core    26    209.9 to 211.0 (210.7)  1.0      115.1 to 116.9 (116.6)  1.8
element outputs       core    208   208.2 to 212.3 (210.2)  4.1      112.9 to 116.5 (114.6)  3.5
APB inputs            APB     113   134.6 to 139.5 (137.4)  4.9      72.1 to 74.4 (73.4)     2.3
APB outputs           APB     34    137.9 to 139.5 (138.4)  1.6      72.1 to 74.3 (73.0)     2.2
scan outputs, core    core    15    204.0 to 220.5          16.5     109.3 to 119.2          9.9
macro clock pins      core    12    208.3 to 213.5          5.2      110.8 to 118.1          7.3
===================== ======= ===== ======================= ======== ======================= ========

The macro clock pins lie 1.0 ps before to 4.2 ps after the registers' mean at SS. The registers farthest from
the mean behind a port are the core scan outputs, 11.1 ps at SS, which is also the port skew that sign-off reads.

Not checked here: the classes follow register names, because the combinational cells carry none, so a path from a
rotation output into a butterfly counts as a butterfly path. Figures that involve the SRAMs rest on their
typical-only models and are estimates.
