alresford-tbf integration notes
===============================

alresford-tbf is handed to the chip as one flat hard block on ASAP7: seven SRAM macros and about 51,100 placed
standard cells, clocked by ``clk_core`` at 1.0 GHz, or 1.2 GHz in releases 2.0 and 4.0, and ``clk_apb`` at 200 MHz.
These notes describe release 1.2, the *Release 2.0* section gives what differs in the 1.2 GHz part, the *Release 3.0*
section what differs in the compact outline of the 1.0 GHz part, the *Release 3.1* section what the power-recovery
release of that part changes, and the *Release 4.0* section what differs in the 1.2 GHz part on the compact outline.
The outline, pins, supplies and port budget slacks below were measured on release 1.0 in run r06 (commit 7b78633),
which the release 1.1 and 1.2 ECOs left in place. The clock, scan and timing figures that the release 1.1 ECO changed
come from run r08 on release 1.1 (commit 803ccd9, the same layout as 73bf71e in run r09), and release 1.2's own
figures from run r10, whose sign-off and own checks the *Status and estimates* section gives. Coordinates are in um
from the lower-left corner of the die, with the block placed N. The function, ports and registers are given in
*alresford-tbf specification* and *alresford-tbf interface*.


Release 2.0
-----------

Release 2.0 is the 1.2 GHz part. It is release 1.2's block at a core period of 0.833 ns, with the same RTL,
registers and reset values, ID 0x54424603, ``LANES`` = 10, seven macros and latency of 528 cycles at every port.
``clk_apb`` stays at 200 MHz, asynchronous to ``clk_core``. It is laid out anew from the RTL on release 1.2's
outline, and its sign-off holds the outline, ports, pins and pin order to release 1.2's final layout. In cycles it is
a drop-in for the 1.0 GHz part.

============================================ ========================== ==============================================
Item                                         Release 1.2                Release 2.0
============================================ ========================== ==============================================
``clk_core``                                 1.0 GHz (1.0 ns)           1.2 GHz (0.833 ns, 833 ps in the constraints)
``clk_apb`` period over ``clk_core`` period  5.0                        6.0
Carrier, one sample every second cycle       500 MS/s                   600 MS/s
Frame time, 256 cycles                       256 ns                     213.3 ns
Latency, strobe to bin 0, 528 cycles         528 ns                     440.0 ns
Functional constraints                       ``constraints/func.sdc``   ``constraints/func_2_0.sdc``
Crossing and reset pin bounds                1.0 ns                     0.833 ns
============================================ ========================== ==============================================

The chip team changes the following between the two parts:

* Clock. ``clk_core`` runs at 1.2 GHz. Its tree and insertion delay are release 2.0's own (below), and the port
  budgets count from its mean arrival at the registers, as under *Port budgets*.
* Constraints. The functional mode takes ``constraints/func_2_0.sdc``, which sets the period to 833 ps and reads
  ``constraints/func.sdc`` for the rest. The crossing bounds and the reset pins' bounds therefore become 833 ps, and
  they must stay in force at chip level, as under *Clocks*. The port budgets stay in ps and leave less of the period
  inside the block (the specification's *Timing* section). The shift constraints are release 1.2's.
* Hand-off views. Every view of *Hand-off views* is built again from release 2.0's final database, in
  ``build/tbf/release_2_0/handoff/`` by ``make handoff``. The LEF keeps release 1.2's outline,
  pins and supply pins. The Liberty views, netlist, parasitics and Vt-mix report are new, and so is the scan
  description, because the chains are stitched again.
* Timing figures. The figures that depend on the core period are given for any period from 0.8 to 1.0 ns in the
  specification (*Clocks, resets and scan*, *Crossings*, *Timing*) and in the interface (*APB*, *Resets*). Software
  sees no change, because the release window after a core reset, the wait of a SLOPE access and the rounds of the
  handshakes keep their counts of ``clk_apb`` cycles at both periods. ID is release 1.2's, and no register tells the
  parts apart.
* Power supply. The supply current grows with the clock, by about a fifth, and the share of the drop left to the
  chip's grid is taken at 3.6 mW a macro (below).
* Modem. The carrier keeps one sample every second ``clk_core`` cycle and a strobe every 128 samples, at the rate in
  the table. Its 400 ps input delay is now about half the period.
* Return link. The latency is 528 cycles in both parts, so a return link that counts ``clk_core`` cycles needs no
  change, and one that counts time takes 440.0 ns in place of 528 ns.

The later sections give release 1.2's figures. Release 2.0 keeps the outline, keep-out, pins and supply pins, and its
own measured figures are below. Release 1.2 draws 74.9 mW at the workload (sign-off at TT, run r11), and release
2.0 draws 85.27 mW (run r15).

========================== ========================================================================
Power at the workload      Release 2.0
========================== ========================================================================
Total                      85.27 mW (sign-off at TT, run r15)
Macros                     60.63 mW (their Liberty power at the workload and 3 mW each)
Clock                      4.94 mW
Logic                      19.70 mW (12.35 mW sequential, 7.34 mW combinational)
Leakage                    0.96 mW, 0.055 mW of it in standard cells (SLVT 0.036, LVT 0.015, RVT 0.004, flow analysis)
Supply current             122 mA at 0.7 V
========================== ========================================================================

========================================== ====================================================
Worst static drop                          Release 2.0
========================================== ====================================================
VDD, 3 mW a macro, sign-off                1.46% (10.2 mV)
VSS, 3 mW a macro, sign-off                1.81% (12.7 mV)
VDD, 3.6 mW a macro, the flow's analysis   0.45% (3.13 mV)
VSS, 3.6 mW a macro, the flow's analysis   0.69% (4.84 mV)
========================================== ====================================================

Each drop is the block's worst on that rail, at the supply stacks of the 32x46 register file. By its reported macro
power, sign-off adds the specification's 3 mW to each macro's own Liberty power at the workload. The flow's analysis
(``make ir-drop``) gives each macro the stated power in place of its Liberty power, with the workload's activity
at 0.833 ns, and so reads lower. The larger figure, sign-off's 1.81%, is the one held against the block's share of
2.1%, and the chip's grid keeps its 0.9% between its supply and the block's M9 pins, as on the compact footprint. Release 2.0 has a second
V5 cut in every macro supply stack, which took sign-off's figure from 2.34% with one cut (run r14) to 1.81%.

========================================== ==========================================================================
Clock and port figure                      Release 2.0
========================================== ==========================================================================
``clk_core`` mean arrival at the registers 225.8 ps at SS, 122.2 ps at FF
``clk_apb`` mean arrival at the registers  133.2 ps at SS, 71.0 ps at FF
Worst setup slack, carrier and element     +180.1 ps carrier, +113.1 ps element (run r15)
========================================== ==========================================================================

Release 2.0 places the 72 spare kits of the specification's *Spare cells* section in its base placement, spread by
logic density with a share beside the APB and status logic. None is in use, and all 504 spare cells are free. Kits 00
to 63 follow the logic density, and kits 64 to 71 lie beside the APB and status registers along the south edge.
Legalization moves the cells of a kit apart, often over several rows, so each kit is given below by the
lower-left corner of its cells' placed origins and by the rows that they stand in. Row 0 is the southmost row of
the core, at y = 1.080 um, and the rows are 0.270 um apart.

The tables are generated from release 2.0's final layout, ``build/tbf/release_2_0/final/tbf.def``, by
``scripts/spare_kits.py``, which ``make spare-kits`` runs to write ``doc/spare_kits.rst``. The script takes the kit's
cells and the number of kits from the flow's settings, and it stops without writing when a kit or one of its cells
is missing from the layout or has another master.

.. include:: spare_kits.rst


Release 3.0
-----------

Release 3.0 is the compact outline of the 1.0 GHz part. It is release 1.2's block at a core period of 1.0 ns, with
the same RTL, registers and reset values, ID 0x54424603, ``LANES`` = 10, seven macros and latency of 528 cycles at
every port. It is laid out anew from the RTL at 70% utilization on an outline of its own, about a fifth smaller than
release 1.2's. The ports, the edge of every pin and the order of the pins along each edge are release 1.2's, and its
sign-off holds the ports and the pin order to release 1.2's final layout. The outline, the keep-out's place and the
pin positions are new. Software, the modem and the return link see no change, and no register tells the parts apart.
The figures below are from run r18 (commit 15528d2), measured on its final layout.

The chip team changes the following between release 1.2 and release 3.0:

* Outline and pins. The die, the keep-out's corners and every pin position are given below. The keep-out keeps its
  size of 44.388 x 39.690 um in the northeast corner of the core, so the same PLL fits.
* Supplies. The block's supply pins are its M9 straps, 66 of each net in place of 74, on release 1.2's pitch and
  width.
* Hand-off views. Every view of *Hand-off views* is built again from release 3.0's final database, in
  ``build/tbf/release_3_0/handoff/`` by ``make handoff-3.0``. The LEF has the new outline, pins and supply pins. The
  Liberty views, netlist, parasitics and Vt-mix report are new, and so is the scan description, because the chains
  are stitched again.
* Clock. ``clk_core`` has a tree of its own (below), and the port budgets count from its mean arrival at the
  registers, as under *Port budgets*. The constraints are release 1.2's, so the port budgets, crossing bounds and
  reset pin bounds are unchanged.

======================= ================================================ =========================================
Item                    Size                                             Corners
======================= ================================================ =========================================
Die                     160.110 x 107.730 um (17,248.7 um2)              (0, 0) to (160.110, 107.730)
Core                    157.950 x 105.570 um, 391 rows, 2,925 sites      (1.080, 1.080) to (159.030, 106.650)
Keep-out, in the core   44.388 x 39.690 um                               (114.642, 66.960) to (159.030, 106.650)
Keep-out, as blocked    45.468 x 40.770 um                               (114.642, 66.960) to (160.110, 107.730)
======================= ================================================ =========================================

The keep-out covers 28.1% of the width of the core and 37.6% of its height, more than the quarter by a third that it
must cover. The blocked area runs out to the die edge, and the final layout has no cells, rows, pins, signal wires or
supply straps in it on any layer. The M1 and M2 rails and the M8 straps of the keep-out band end on its west edge,
and the M9 straps below it end 0.040 um short of its south edge. The PLL must keep the kit's spacing from both edges.

Signal pins keep release 1.2's layers and shapes: M4 on the west and east edges and M5 on the south edge, 0.024 um
wide and reaching 0.084 um into the die, 0.096 um apart within every group. Positions are pin centres. The north
edge, and the east edge above y = 65.960, carry no pins.

============ ====================== ===== ================== ================== ================================
Edge, layer  Ports                  Pins  Span, um           Release 1.2 span   Order, as in release 1.2
============ ====================== ===== ================== ================== ================================
West, M4     ``carrier_*``          26    y 61.692 to 64.092 y 75.132 to 77.532 south to north, listed below
East, M4     ``elem_*``             208   y 24.540 to 44.412 y 27.900 to 47.772 port 0 southmost, each port's
                                                                                ``elem_valid``, ``elem_frame``,
                                                                                then I and Q from its lowest
                                                                                bit up
South, M5    ``apb_*``, ``scan_*``  122   x 64.380 to 75.996 x 19.356 to 30.972 west to east as under *Pins*
South, M5    ``clk_*``, ``rst_*``   4     x 77.148 to 77.436 x 86.940 to 87.228 west to east ``clk_apb``,
                                                                                ``rst_apb_n``, ``rst_core_n``,
                                                                                ``clk_core``
============ ====================== ===== ================== ================== ================================

Element port p takes 26 pins from y = 24.540 + 2.496 p. South to north the carrier pins are ``carrier_valid``,
``carrier_q[9]`` down to ``carrier_q[1]``, ``carrier_q[10]``, ``carrier_i[9]``, ``carrier_i[8]``, ``carrier_i[6]``,
``carrier_i[5]``, ``carrier_i[3]``, ``carrier_i[1]``, ``carrier_i[0]``, ``carrier_i[10]``, ``carrier_i[11]``,
``carrier_i[4]``, ``carrier_i[2]``, ``carrier_q[11]``, ``carrier_q[0]``, ``carrier_i[7]`` and ``carrier_frame``. The
APB and scan group lies east of the slope table, and its east end is 1.152 um west of ``clk_apb``. The floorplan
script places every group in this order, so the order holds for every build of release 3.0, and the LEF of each build
gives the positions.

====== ========== ======== ========= ====================================================================
Layer  Direction  Width    Pitch     Position and extent
                           per net
====== ========== ======== ========= ====================================================================
M9     vertical   0.480 um 2.400 um  VDD centres at x = 1.680 to 157.680, VSS 1.200 um east of each
                                     (2.880 to 158.880), the height of the core, except the 38 straps
                                     from x = 114.480 east, which stop at y = 66.920
M8     horizontal 0.288 um 10.800 um VDD centres at y = 3.510 to 100.710, VSS at 9.180 to 106.380, cut
                                     0.3 um short of every macro and, in the keep-out band, at x = 114.642
M1, M2 horizontal 0.018 um 0.540 um  followpin rails on every row boundary, cut around the macros and at
                                     the keep-out's west edge
====== ========== ======== ========= ====================================================================

Of the 66 M9 straps of each net, 19 stop below the keep-out. The westmost of these, the VDD strap at x = 114.480,
reaches 0.078 um past the keep-out's west edge and so stops with them. The M8 mesh has 10 straps of each net, in 58
pieces once cut around the macros and the keep-out. Every macro supply stack has release 2.0's second V5 cut where
its M5 and M6 pads enclose it (3,452 cuts, 74 narrow stacks keep one). The chip contacts the M9 straps as in
release 1.2, with the densest contacts above the FFT band in the north.

============ ====== ========== ========== =============================================
``clk_core`` Corner Mean, ps   Skew, ps   Source
============ ====== ========== ========== =============================================
Release 1.2  SS     209.5      23.2       *Clocks* (run r08)
Release 1.2  FF     114.0      10.9       *Clocks* (run r08)
Release 3.0  SS     218.8      15.4       ``make worst-paths-3.0`` (run r18)
Release 3.0  FF     117.7      10.7       ``make worst-paths-3.0`` (run r18)
============ ====== ========== ========== =============================================

Release 3.0's figures are the project's clock report on the final netlist. An arrival at the registers is the
midpoint of its early and late times, and the release's own checks hold the skew to at most 30 ps at every corner.

Release 3.0 signs off at 1.0 ns with +45.6 ps of setup in func and +736.8 ps in shift at SS, +36.9 ps of hold at SS
and +9.4 ps at FF (run r18). The port budgets keep +292.8 ps at the element outputs, +378.5 ps at the carrier inputs
and +1,946.4 and +2,071.8 ps at the APB inputs and outputs. It draws 75.39 mW at the workload (sign-off at TT):
54.21 mW of macros, 4.38 mW of clock, 16.80 mW of logic and 0.95 mW of leakage. The block's own static drop at
sign-off with 3 mW a macro is 1.45% (10.1 mV) on VDD and 1.58% (11.1 mV) on VSS, both at the 32x46 register file of
FFT stage 3, and the flow's own analysis reads 0.42% and 0.62%. The Vt mix is 6.78% SLVT, 20.02% LVT and 73.20%
RVT of the cells.

The compact footprint takes the 1.0 GHz part (releases 3.0 and 3.1) or the 1.2 GHz part (release 4.0), so its 3% of
static drop per rail is shared out once for all three releases. The block takes 2.1% and the chip's grid 0.9% on each
rail between its supply and the block's M9 pins. Each release's sign-off drop at its full-rate macro power, 3 mW a
macro at 1.0 GHz and 3.6 mW at 1.2 GHz, is held to the block's 2.1%. Release 3.0 reads 1.58% on its worse rail at
3 mW a macro.

Release 3.0 places the 72 spare kits of the specification's *Spare cells* section in its base placement, 64 by logic
density (kits 00 to 63) and 8 beside the APB and status registers (kits 64 to 71). None is in the corner west of the
slope table and below the input buffer. None is in use, and all 504 spare cells are free. Each kit is given below as
for release 2.0, by the lower-left corner of its cells' placed origins and by the rows that they stand in, with row 0
at y = 1.080 um. The tables are generated from release 3.0's final layout, ``build/tbf/release_3_0/final/tbf.def``,
by ``scripts/spare_kits.py``, which ``make spare-kits`` runs to write ``doc/spare_kits_3_0.rst``.

.. include:: spare_kits_3_0.rst


Release 3.1
-----------

Release 3.1 is the power-recovery release of the compact 1.0 GHz part. It is release 3.0 with six of the twelve macro
clock pins gated by the macros' access enables, and keeps release 3.0's function, registers and reset values, ID
0x54424603, ``LANES`` = 10, seven macros, latency of 528 cycles at every port, constraints and timing targets. It is
laid out anew at 1.0 ns on release 3.0's outline (391 rows by 2,925 sites, die 160.110 x 107.730 um), with release
3.0's keep-out, pin shapes and pin order, and its sign-off holds the ports, the pins and the outline to release 3.0's
final layout. It is a drop-in for release 3.0, and a chip built for release 3.0 takes release 3.1 unchanged. Software,
the modem and the return link see no change, and no register tells the two apart.

For the chip team the following holds:

* Outline, pins and keep-out. The die, the keep-out's corners and every pin's place, layer and order are those of
  the *Release 3.0* section.
* Supplies. The supply pins are release 3.0's M9 straps, 66 of each net, with the same M8 mesh and M1 and M2 rails.
  The macros sit less than one strap pitch (2.4 um) east or west of their release 3.0 places, so that no M9 strap
  crosses a macro edge, and the grid leaves out or removes no macro supply stack. Nothing at the block's boundary
  moves.
* Spare kits. The 72 kits follow release 3.0's rule: 64 by logic density, 8 beside the APB and status registers and
  none in the corner west of the slope table and below the input buffer. They stand in release 3.1's own base
  placement, so their places are new, and the table at the end of this section gives them.
* Gated macro clocks. The clocks of the input buffer's macro, the slope table's macro and each port of the two reorder
  macros are stopped in the cycles in which that macro takes no access. The six gates lie inside the block beside
  their macros, and nothing of them shows at the ports. In scan shift ``scan_en`` opens every gate, so every macro
  takes each shift clock as in release 3.0, and the scan ports, shift constraints and chain rules are unchanged.
* Power supply. At the workload the block draws 18.0% less than release 3.0 (below). With a sustained carrier it
  draws about 65.5 mW (94 mA), 13% less, by the specification's estimate, which is the figure to budget. Its current
  follows the traffic more closely than release 3.0's: the gated macros take about 6.2 mW while frames pass and next
  to nothing without a carrier (estimate).
* Hand-off views. Every view of *Hand-off views* is built again from release 3.1's final database, in
  ``build/tbf/release_3_1/handoff/`` by ``make handoff-3.1``. The LEF keeps release 3.0's outline, pins and supply
  pins. The Liberty views, netlist, parasitics and Vt-mix report are new, and so is the scan description, because the
  chains are stitched again.
* Clock. ``clk_core`` has a tree of its own (below), and the port budgets count from its mean arrival at the
  registers, as under *Port budgets*. The constraints are release 1.2's, so the port budgets, crossing bounds and
  reset pin bounds are unchanged.

Release 3.1 must draw at most 67.8 mW at the workload, 10% below release 3.0's 75.39 mW, which its sign-off
configuration holds as a goal. The figures of release 3.1 below come from run r24. The supply current is the total
power over the TT supply of 0.7 V.

========================== ============================ ============================
Power at the workload      Release 3.0 (run r18)        Release 3.1
========================== ============================ ============================
Total                      75.39 mW                     61.80 mW (-18.0%)
Macros, with 3 mW each     54.21 mW                     40.72 mW
Clock                      4.38 mW                      4.48 mW
Logic                      16.80 mW                     16.59 mW
Leakage                    0.95 mW                      0.93 mW
Supply current at 0.7 V    108 mA                       88 mA
========================== ============================ ============================

========================================== ============================ ============================
Clock and drop figure                      Release 3.0 (run r18)        Release 3.1
========================================== ============================ ============================
``clk_core`` mean arrival at SS, skew      218.8 ps, 15.4 ps            203.3 ps, 18.3 ps
``clk_core`` mean arrival at FF, skew      117.7 ps, 10.7 ps            110.0 ps, 11.0 ps
Worst static drop, VDD, sign-off, 3 mW     1.45% (10.1 mV)              1.62% (11.4 mV)
Worst static drop, VSS, sign-off, 3 mW     1.58% (11.1 mV)              1.10% (7.7 mV)
========================================== ============================ ============================

Release 3.0's skew counts the registers alone, and release 3.1's counts the twelve macro clock pins with them. The
drop is shared out as in the *Release 3.0* section, 2.1% for the block and 0.9% for the chip's grid on each rail.
Release 3.1 reads 1.62% on VDD at 3 mW a macro, its full-rate power.

The spare kits are given as for release 3.0. The tables are generated from release 3.1's final layout,
``build/tbf/release_3_1/final/tbf.def``, by ``scripts/spare_kits.py``, which ``make spare-kits`` runs to write
``doc/spare_kits_3_1.rst``.

.. include:: spare_kits_3_1.rst


Release 4.0
-----------

Release 4.0 is the 1.2 GHz part on the compact outline. It is release 3.1's block, with its six gated macro clocks,
laid out anew at a core period of 0.833 ns, and keeps release 3.1's function, registers and reset values, ID
0x54424603, ``LANES`` = 10, seven macros and latency of 528 cycles at every port. It takes release 3.0's outline (391
rows by 2,925 sites, die 160.110 x 107.730 um), keep-out, pin shapes, pin order and supply straps, and its sign-off
holds the ports, the pins, the pin order and the outline to release 3.0's final layout. One footprint on the chip
therefore takes either speed grade, release 3.1 at 1.0 GHz or release 4.0 at 1.2 GHz. Release 4.0 takes the place of
release 2.0 as the current 1.2 GHz part. In cycles and in time it behaves as release 2.0, whose section gives the
carrier rate, frame time and latency at 1.2 GHz, and no register tells the parts apart. The figures below are from
run r24, measured on the final layout.

For the chip team the following holds:

* Outline, pins and keep-out. The die, the keep-out's corners and every pin's place, layer and order are those of
  the *Release 3.0* section. Run r24 found no change to them on the first floorplan or on the final layout.
* Supplies. The supply pins are release 3.0's M9 straps, 66 of each net, with the same M8 mesh and M1 and M2 rails.
  The macros follow release 3.1's plan, clear of every M9 strap, and all 3,587 macro supply stacks are built.
  Nothing at the block's boundary differs from release 3.1.
* Clock. ``clk_core`` runs at 1.2 GHz (0.833 ns). The functional mode takes release 2.0's constraints,
  ``constraints/func_2_0.sdc``, so the crossing bounds and the reset pins' bounds are 833 ps, and they must stay in
  force at chip level, as under *Clocks*. The port budgets stay in ps. ``clk_apb`` stays at 200 MHz, and the shift
  constraints are release 1.2's. ``clk_core`` has a tree of its own (below), and the port budgets count from its
  mean arrival at the registers, as under *Port budgets*.
* Gated macro clocks. The six gates of release 3.1 gate the same pins with the same enables, and ``scan_en`` opens
  them in shift. Each gate is the kit's ICGx8DC and drives its macro's clock pin with no buffer between them, so the
  gated pins are clocked slightly ahead of the registers. Nothing of them shows at the ports.
* Power supply. The block draws 69.66 mW at the workload. With a sustained carrier it draws about 74.4 mW (about
  106 mA) by the specification's estimate, which is the figure to budget.
* Hand-off views. Every view of *Hand-off views* is built again from release 4.0's final database, in
  ``build/tbf/release_4_0/handoff/`` by ``make handoff-4.0``. The LEF keeps release 3.0's outline, pins and supply
  pins. The Liberty views, netlist, parasitics and Vt-mix report are new, and the Liberty read-back clocks the model
  at 833 ps. The scan description is new as well, because the chains are stitched again.
* Spare kits. The 72 kits follow release 3.0's rule in release 4.0's own base placement, and the table at the end of
  this section gives their places.

================================================ =================================================================
Figure                                           Release 4.0
================================================ =================================================================
Setup, functional mode at SS                     +34.0 ps
Setup, shift mode at SS                          +729.3 ps
Hold at SS and at FF                             +38.5 ps and +9.0 ps
Element outputs, setup at SS                     +128.1 ps
Crossing paths, against their bound of 833 ps    +71.6 ps
``clk_core`` skew at the port registers, SS      8.4 ps
``clk_core`` at the registers, SS                227.0 to 241.9 ps, mean 232.6 ps, skew 14.8 ps
``clk_core`` at the registers, FF                120.3 to 132.1 ps, skew 11.8 ps
``clk_core`` skew with the twelve macro pins     15.4 ps at SS, 11.8 ps at FF
Scan chains                                      512 or 513 flops on ``clk_core``, 258 on ``clk_apb``
Vt mix                                           7.88% SLVT, 25.70% LVT and 66.41% RVT of 51,030 cells
================================================ =================================================================

The clock arrivals are the project's clock report on the final netlist with sign-off's parasitics (``make
clock-skew-4.0``), and the other figures are sign-off's. An arrival is the midpoint of its early and late times, and
the release's own checks hold the skew with the macro pins counted to at most 30 ps at every corner. The resolved
constraints among the hand-off views give the port budgets as numbers at each corner.

Release 4.0 must draw at most 76.7 mW at the workload, 10% below release 2.0's 85.27 mW, which its sign-off
configuration holds as a goal. The supply current is the total power over the TT supply of 0.7 V. The sustained
carrier's figure rests on release 3.1's estimate at full rate, scaled to 1.2 GHz, and is an estimate.

========================== ============================ ============================
Power                      Release 3.1 (run r24)        Release 4.0
========================== ============================ ============================
Total at the workload      61.80 mW                     69.66 mW
Macros, with 3 mW each     40.72 mW                     44.16 mW
Clock                      4.48 mW                      5.70 mW
Logic                      16.59 mW                     19.80 mW
Leakage                    0.93 mW                      0.96 mW
Supply current at 0.7 V    88 mA                        99.5 mA
Sustained carrier          about 65.5 mW (94 mA)        about 74.4 mW (106 mA)
========================== ============================ ============================

The leakage lies inside the three parts above it, which add up to the total.

========================================== ============================================
Worst static drop                          Release 4.0
========================================== ============================================
VDD, 3 mW a macro, sign-off                1.83% (12.8 mV)
VSS, 3 mW a macro, sign-off                1.24% (8.66 mV)
VDD, 3.6 mW a macro, sign-off probe        1.94%
VSS, 3.6 mW a macro, sign-off probe        1.31%
VDD, 3 mW a macro, the flow's analysis     0.59%
VSS, 3 mW a macro, the flow's analysis     0.34%
VDD, 3.6 mW a macro, the flow's analysis   0.65%
VSS, 3.6 mW a macro, the flow's analysis   0.41%
========================================== ============================================

Sign-off's worst drop at 3 mW a macro lies at the supply stacks of the 32x46 register file of FFT stage 3 on both
rails. A macro at full rate at 1.2 GHz is taken at 3.6 mW, so the probe (``make drop-probe-4.0``, which ``make
signoff`` runs) repeats sign-off's drop check alone on the final layout with every macro at 3.6 mW and fails above
2.1% on either rail, the block's share under *Release 3.0*. The chip's grid may therefore drop at most 0.9% on each
rail between its supply and the block's M9 pins, with either part in the footprint. The flow's analysis (``make
ir-drop-4.0``) gives each macro the stated power in place of its Liberty power, with the workload's activity at
0.833 ns. It read about a third of sign-off's figure on release 2.0 (0.69% against 1.93% on VSS at 3.6 mW a macro,
runs r15 and r17), so only sign-off's figures are held against the share.

The spare kits are given as for release 3.0. The tables are generated from release 4.0's final layout,
``build/tbf/release_4_0/final/tbf.def``, by ``scripts/spare_kits.py``, which ``make spare-kits`` runs to write
``doc/spare_kits_4_0.rst``.

.. include:: spare_kits_4_0.rst


Release 1.2
-----------

Release 1.2 makes the three error counters of ERRORS stop at 255 and raises ID to 0x54424603, as a metal-only change
on the spare cells of release 1.1. For the chip the following holds:

* Every cell of release 1.1, spares and fill included, keeps its master, place and orientation, and the outline,
  pins, supply straps and clock trees are unchanged. Only wires and vias of the signal layers differ: the masks of
  M2 to M7 and V1 to V6. M1 gains only shapes inside existing M1, so its mask stays the same, and V7, M8, M9 and
  every base layer are unchanged (``build/tbf/metal/layers.rpt``, run r10).
* Four ``AO22x1`` spares are in use: one for each error counter and one for ID bit 0. 68 ``AO22x1`` and all 72
  ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2`` and ``DFFHQNx1`` spares remain on the grid of the specification's
  *Spare cells* section. The used ones are the ``AO22x1`` of kits 01 (22.2, 8.0), 23 (21.7, 34.4), 33 (9.2, 46.8)
  and 34 (21.9, 47.4), all in the southwest beside the APB logic and the status counters, so a later change there
  has to take its mux from a kit further off.
* Software must not read an error count modulo 256 any more. A count of 255 means 255 events or more, and only a
  core reset clears it, which also stops the element ports until the next snapshot. FRAMES still wraps modulo
  2^16. Drivers can tell the releases apart by ID.
* Every hand-off view below is rebuilt from the release 1.2 database. The only port paths that pass a rewired net
  run from ``apb_paddr[4:2]`` into ``prdata[0]``, inside the block, with more than 2.2 ns of setup slack at SS.

Release 1.1
-----------

Release 1.1 adds the link test pattern of *alresford-tbf interface*, section *Link test pattern*, as a functional
ECO on the routed database of release 1.0. For the chip the following holds:

* The outline, the keep-out, every pin's place, layer and order, the supply straps and the clock trees are those of
  release 1.0, and no cell of release 1.0 has moved. The sign-off's frozen check compares the final layout with
  release 1.0's and finds no change to ports, pins, pin order, outline or placement.
* CONTROL gains bit 9, the link test, and ID reads 0x54424602 in place of 0x54424601. A CONTROL write still ignores
  bits 31 to 10. Software written for release 1.0 must write bit 9 as 0, because release 1.0 ignored it and release
  1.1 turns every enabled port to pattern frames when it is set. Drivers can tell the releases apart by ID.
* 72 spare kits of six cells and a tie cell are spread over the rows for later metal-only changes, as the
  specification's *Spare cells* section gives.
* Every hand-off view below is rebuilt from the release 1.1 database, and the clock figures include the 12 new
  flops, which hang on existing leaf nets of the trees.


Outline and keep-out
--------------------

===================== ============================================ =========================================
Item                  Size                                         Corners
===================== ============================================ =========================================
Die                   179.712 x 121.230 um                         (0, 0) to (179.712, 121.230)
Core                  177.552 x 119.070 um, 441 rows, 3,288 sites  (1.080, 1.080) to (178.632, 120.150)
Keep-out, in the core 44.388 x 39.690 um                           (134.244, 80.460) to (178.632, 120.150)
Keep-out, as blocked  45.468 x 40.770 um                           (134.244, 80.460) to (179.712, 121.230)
===================== ============================================ =========================================

The keep-out is the northeast corner, a quarter of the width of the core by a third of its height, reserved for
the DAC sample-clock PLL. The blocked area runs out to the die edge, and the chip may place the PLL, its supplies
and its wiring there on any layer. The block has no cells, rows, pins, signal wires or supply straps in it on any
layer, and its LEF has no obstruction or pin there. In the final GDS of r06 the area holds only the die boundary
(235/0) and one placement-blockage marker (31/0). Block shapes reach up to the keep-out's west edge (the M1 shapes
and M8 straps of the keep-out band end on it) and to within 0.040 um of its south edge (the ends of the M9 straps
below it). The PLL must keep the kit's spacing from both edges.


Pins
----

Signal pins lie on M4 on the west and east edges and on M5 on the south edge. Each pin is 0.024 um wide and
reaches 0.084 um into the die. Within every group the pitch is 0.096 um, two routing tracks. Positions are pin
centres. The north edge, and the east edge above y = 79.460, carry no pins.

============ ====================== ===== ================== ================================================
Edge, layer  Ports                  Pins  Span, um           Order
============ ====================== ===== ================== ================================================
West, M4     ``carrier_*``          26    y 75.132 to 77.532 free, ``carrier_valid`` southmost and
                                                             ``carrier_frame`` northmost in r06
East, M4     ``elem_*``             208   y 27.900 to 47.772 port 0 southmost, each port's ``elem_valid``,
                                                             ``elem_frame``, then I and Q from its lowest bit up
South, M5    ``apb_*``, ``scan_*``  122   x 19.356 to 30.972 west to east: ``apb_paddr``, ``apb_penable``,
                                                             ``apb_pprot``, ``apb_prdata``, ``apb_pready``,
                                                             ``apb_psel``, ``apb_pslverr``, ``apb_pstrb``,
                                                             ``apb_pwdata``, ``apb_pwrite``, ``scan_en``,
                                                             ``scan_in``, ``scan_mode``, ``scan_out``, each bus
                                                             from bit 0 up
South, M5    ``clk_*``, ``rst_*``   4     x 86.940 to 87.228 free, in r06 west to east ``clk_apb``,
                                                             ``rst_apb_n``, ``rst_core_n``, ``clk_core``
============ ====================== ===== ================== ================================================

Element port p takes 26 pins from y = 27.900 + 2.496 p. The floorplan script sets the side and the allowed range
of every group, and the order within the element group and within the APB and scan group. The order of the
carrier pins and of the clock and reset pins is left to the pin placer and can change with a new layout. The LEF
of each build gives the positions that hold.


Supplies
--------

The block has one supply pair, VDD and VSS. Its supply pins are its M9 straps, 74 of each net. Every strap and
rail stops at the keep-out edge.

====== ========== ======== ========= ====================================================================
Layer  Direction  Width    Pitch     Position and extent
                           per net
====== ========== ======== ========= ====================================================================
M9     vertical   0.480 um 2.400 um  VDD centres at x = 1.680 to 176.880, VSS 1.200 um east of each
                                     (2.880 to 178.080), the height of the core, except the 37 straps
                                     east of x = 134.244, which stop at y = 80.420
M8     horizontal 0.288 um 10.800 um VDD centres at y = 3.510 to 111.510, VSS at 9.180 to 117.180, cut
                                     0.3 um short of every macro and, in the keep-out band, at x = 134.244
M1, M2 horizontal 0.018 um 0.540 um  followpin rails on every row boundary, cut around the macros and at
                                     the keep-out's west edge
====== ========== ======== ========= ====================================================================

The M9 straps reach the rails through a via stack at each crossing, and the macros' M4 supply pins through stacks
to the straps above them. The chip's grid joins the block on M9 alone, on the block's VDD and VSS straps. Outside
the keep-out the chip routes nothing else over the block, because M1 to M7 carry the block's signals, M8 its mesh
and M9 its straps. Sign-off takes an ideal supply on every M9 pin shape, and the chip should contact every strap.
The densest contacts belong above the FFT band in the north, where the three register files of the FFT draw their
current (the specification's *Power grid* section).

The block's own static drop at sign-off (r06) is 1.59% (11.1 mV) on VDD and 2.08% (14.6 mV) on VSS, both at the
32x46 register file of FFT stage 3 near (102, 111). The specification's limit is 3% per rail. In a hierarchy the
limit is shared out between the levels, because the drop of the chip's grid adds to the block's own. The chip's
grid may therefore drop at most 1.41% on VDD and 0.92% on VSS between its supply and the block's M9 pins. The macro
powers behind these figures are estimates (see *Status and estimates*).


Clocks
------

Each clock has its own tree from its pin on the south edge. ``clk_core`` drives every core flop, the core's clock
gates and the clock pins of the seven macros, and ``clk_apb`` drives the APB domain. The figures below are the
project's clock report on the final netlist of release 1.1 with sign-off's parasitics (``make worst-paths``, run
r08), which release 1.2 leaves as they are (r11). An arrival is the midpoint of its early and late times.

============ ====== ============= ================= ========= =========
Clock        Corner Register pins Insertion, ps     Mean, ps  Skew, ps
============ ====== ============= ================= ========= =========
``clk_core`` SS     7,695         197.8 to 220.9    209.5     23.2
``clk_core`` FF     7,695         108.6 to 119.5    114.0     10.9
``clk_apb``  SS     262           134.2 to 140.1    137.7     6.0
``clk_apb``  FF     262           71.8 to 75.9      73.4      4.1
============ ====== ============= ================= ========= =========

The 12 clock pins of the macros see 208.3 to 213.6 ps at SS (1.2 ps before to 4.0 ps after the registers' mean)
and 110.8 to 118.1 ps at FF (3.2 ps before to 4.1 ps after). The 12 flops of the link test hang on existing leaf
nets, and the spare flops have their clock pins tied low, so they are on no tree. Sign-off extracts the layout
again and reads the mean arrival at the registers as 209.5 ps (SS) and 114.0 ps (FF) for ``clk_core``, and 137.7 and
73.4 ps for ``clk_apb``. The port budgets count
from these mean arrivals. At SS the registers behind the ports lie within 11.1 ps of the mean (264 registers on
``clk_core``) and within 3.6 ps (114 registers on ``clk_apb``), and at FF within 5.3 ps and 1.6 ps.

``clk_apb`` is asynchronous to ``clk_core``, and the chip may take the two from unrelated sources with any phase.
Every crossing is a four-phase handshake through two-flop synchronizers, and the block's constraints bound each
crossing path by one core period (``set_max_delay -ignore_clock_latency``) with hold cut (the specification's
*Crossings* section). These bounds must stay in force at chip level. An asynchronous clock group over the two
clocks would remove them. In scan shift both clocks run at 100 MHz on the same trees.


Resets and bring-up
-------------------

``rst_core_n`` and ``rst_apb_n`` are asynchronous and active low, and each feeds only its own domain's reset
synchronizer. The synchronized reset is asserted at the second rising edge of the domain's clock after the pin falls
and released at the fourth after it rises, so each clock must run while its reset is asserted. Neither pin has a
minimum width in cycles. The only limit on a pulse is the minimum clear pulse width of the synchronizer's flops, and
neither pin needs a timing relation to any clock. The constraints bound each pin's path to its synchronizer by one
core period. Each reset may be applied alone at any time, and the two may be released in either order. The exact
edges are given in *alresford-tbf interface*, section *Resets*.

============= ===================================================== ==================================================
Ports         ``rst_core_n`` alone                                  ``rst_apb_n`` alone
============= ===================================================== ==================================================
``elem_*``    all low from the third rising ``clk_core`` edge       unaffected until the snapshot of the defaults
              after the pin falls, then disabled until a snapshot   reaches the core, then every port disabled from
              has reached the core and a frame boundary has passed  the next frame boundary
``carrier_*`` ignored, and samples before the next strobe discarded unaffected
``apb_*``     local registers answer, STATUS bit 2 reads 1 and bit  ``apb_pready`` and ``apb_prdata`` low, and the
              4 is set, and SLOPE accesses end with an error        registers back to their defaults
============= ===================================================== ==================================================

After a core reset the ports open at the first frame boundary whose cycle starts 16 or more core cycles after the
rising ``clk_core`` edge at which the core takes the first snapshot, and the first frame shown is steered from the
bank in that snapshot. The APB registers keep their
values through a core reset, and the ports open again without any write. A frame reaches the element ports 528
cycles after its strobe at the carrier pins.

The bring-up from power-on is:

1. Hold both resets low, with ``scan_mode`` and ``scan_en`` low, and start both clocks.
2. Release both resets, in either order.
3. Wait until STATUS bit 2 reads 0 (*alresford-tbf interface*, section *Resets*, gives the edge), and clear STATUS
   bit 4 by writing 1 to it.
4. Load slope table bank 1, which is neither committed nor requested after the reset, write MAP, and then write
   CONTROL with the port enables and bank request 1.
5. Start the carrier. Its first strobe should come at least 8 ``clk_core`` cycles after ``rst_core_n`` rises, as
   in the reference model and the test vectors. Transfers at the first four edges after the rise are ignored.
6. Once STATUS reads bit 1 = 0 and bit 0 = 1, bank 0 may be loaded for the next swap.


Scan
----

The flow stitches 16 chains after the first global placement, each within one clock. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. Every scan flop has only an inverted output, and the chain passes from each flop's QN to the next
flop's scan input, so a chain of odd length inverts. The lengths and polarities below are those of release 1.1 (r08) and
of release 1.2 (r11), confirmed flop by flop by the project's scan shift simulation through every chain of the final
netlist. The ECO put each of its 12 new flops into one of the shortest chains of its clock, between two flops, so the
``clk_core`` chains hold 512 or 513 flops. The scan shift check writes the order of every chain as traced in the final
database to ``build/checks/11_final.scan_order.txt``, the scan description for test: one line per flop with its chain,
position, instance name and the polarity at its scan input (``true`` when it captures the ``scan_in`` bit itself), and a
last line per chain with ``scan_out`` and its polarity. Position 0 is the flop next to ``scan_in``.

======== ============ ========== ========
Chains   Clock        Flops each Polarity
======== ============ ========== ========
0 to 3   ``clk_core`` 512        true
4 to 14  ``clk_core`` 513        inverted
15       ``clk_apb``  258        true
======== ============ ========== ========

The chains hold 7,949 flops, every flop of the block except the four of each reset synchronizer and the 72 spare
flops. A load through the longest chain takes 513 shift cycles, which is 5.13 us at 100 MHz. In shift,
``scan_mode`` high holds both synchronizers released, ``scan_en`` high selects the scan inputs and opens every clock
gate, and both clocks run at 100 MHz. In functional mode both pins are held low. The shift-mode constraints give
``scan_in`` and ``scan_out`` 2.0 ns of external delay, and the functional ones 200 ps.


Port budgets
------------

The chip must meet these external delays. Each counts from the mean arrival of the port's clock at the registers
of the block, not at its clock pin. The chip's timing must therefore add the insertion delay given under *Clocks*
to its own clock latency at the clock pin. The smallest external delay is 0 on every port, and inputs are timed
as driven by ``BUFx4_ASAP7_75t_R``. The slacks are sign-off's in functional mode (r06), the worst of each group,
setup at SS and hold at FF.

======================== ============= ======== ======== ====== ============ ===========
Ports                    Clock         Input    Output   Load   Setup slack  Hold slack
                                       delay    delay           (ps)         (ps)
======================== ============= ======== ======== ====== ============ ===========
``carrier_*``            ``clk_core``  400 ps            2 fF   339.6        22.5
``elem_*``               ``clk_core``           500 ps   4 fF   281.6        53.1
``apb_*`` inputs         ``clk_apb``   2.0 ns            4 fF   1,829.9      11.5
``apb_*`` outputs        ``clk_apb``            2.5 ns   4 fF   2,085.2      56.1
``scan_in``              chain's clock 200 ps                   496.4        15.8
``scan_out``             chain's clock          200 ps   4 fF   348.6        47.4
======================== ============= ======== ======== ====== ============ ===========

Every output comes straight from a flop. The reset pins have no port budget, and ``scan_mode`` and ``scan_en`` are
static in each mode.


Hand-off views
--------------

``make handoff`` builds the views into ``build/tbf/release_2_0/handoff/`` from the final database of release 2.0, and
``make signoff`` builds them too. They are not committed. Each view is read back once by the tool that would use it,
and ``make handoff`` fails when a read-back fails. ``readback.txt`` keeps their lines.

================= ================================================ =============================================
File              Contents                                         Read back
================= ================================================ =============================================
``tbf.gds``       the merged layout that sign-off reads            by sign-off's DRC and LVS
``tbf.lef``       die outline, the 360 signal pins on their edges  with the block as a macro under a small top:
                  and layers, M1 to M8 obstructed over the die     size, pins and sides, supply shapes, the
                  outside the keep-out with a window at each pin,  obstruction cover, nothing in the keep-out
                  VDD and VSS pins on the M9 straps
``tbf.SS.lib``,   timing model of the functional mode at SS and    with the LEF: pins, clock to output faster at
``tbf.FF.lib``    FF, from the routed database and its             FF than at SS, a setup and hold arc on each
                  parasitics, written one corner a session         input, and every output and input within one
                                                                   period at the clock periods of the
                                                                   release's design description, with no
                                                                   external delay
``tbf.v``         the final netlist                                by the SPEF read-back
``tbf.lvs.v``     the netlist with supplies and the physical-only  instance count against the layout's
                  cells (taps, fill, decap), for chip-level LVS    components
``tbf.SS.spef``,  parasitics at SS (maximum RC), FF (minimum RC)   against ``tbf.v``: every net with a load
``tbf.FF.spef``,  and typical, extracted as sign-off extracts      annotated
``tbf.TT.spef``
``sdc/``          ``func.sdc`` and ``shift.sdc`` as signed off,    read with the SPEF at each corner, and the
                  and ``func.CORNER.resolved.sdc``                 worst slacks printed
``vt_mix.rpt``    cells and area by threshold for the block and    against the specification's bar
                  each top-level unit
================= ================================================ =============================================

The LEF obstructs M8 as well as M1 to M7, because the block's M8 mesh lies there, and covers the 1.08 um margin
between core and die edge, which the pin wires cross. The signed-off constraints take the port budgets from the
mean clock arrival at the registers through ``at_mean_arrival``, a procedure of the sign-off command's SDC
library, so a tool without that library should use the resolved copies, whose budgets are numbers for one corner.
In the Liberty views the inputs have ideal transitions, because the views are written without the driving cells,
and path exceptions given with ``-through`` or ``-to`` are left out of the model. The per-unit rows of the Vt-mix
report are estimates: only the cells that keep their RTL instance name are counted exactly, and each cell added by
synthesis, repair or the clock trees is counted under the unit that it drives or that drives it.

Every view and figure that involves the SRAMs rests on the macros' typical-only models and is an estimate. The
macros are empty cells in the GDS, because the kit ships no layout of its memories.


Status and estimates
--------------------

Release 1.0 (run r07, commit 33275e7) gave SIGNOFF PASS under ``--release`` with 30 checks passed and the same
figures as r06. Release 1.1 (run r09, design commit 73bf71e, with the layout of run r08) gave SIGNOFF PASS under
``--release`` with 31 checks passed, the frozen check against release 1.0's final layout among them, and all seven
planted faults of the own checks caught. Release 1.2 (run r11, design commit 325ccf7) gave SIGNOFF PASS under
``--release`` with 31 checks passed, the frozen check with base layers kept against release 1.1's final layout and
its four goals of no cell added, removed, moved or resized among them, and all seven faults caught. Not applicable
were the antenna check (the kit has no antenna rules) and
the rebuilt and levels checks, which list nothing for this block. These results rest on estimates or were checked
only in part:

* Timing through the macros uses their typical-only Liberty, derated by 10%. Every path that touches a macro is
  therefore an estimate, as are the Liberty views made from it.
* Power and static drop take each macro's power from its typical Liberty plus the specification's 3 mW, and leave
  glitch power out.
* The kit has one set of extraction rules, which serves the slow and the fast corner alike, so the three SPEF files
  carry the same RC (31.29 pF of wire capacitance at each corner in r06).
* DRC ran its deck on 47 of the die's 234 windows, and did not judge 102,561 markers in 18 rules that stock blocks
  break as well. DRC and LVS take the macros as black boxes with their LEF pins.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no devices.
* Equivalence was proven with ``scan_en`` = 0 only. The scan paths are covered by the scan shift simulation.
* The crossing check reads structure only, and leaves the stability of the handshake data to the testbench.
