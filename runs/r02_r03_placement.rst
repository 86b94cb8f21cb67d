r02 and r03: placement on the designed floorplan
================================================

The floorplan script sized the core for 54% utilization of the core less the keep-out, counting every flop at
its scan-flop size, and placed the seven macros along the data flow. r02 ran at LANES = 8, r03 at LANES = 10.

============================== =========================== ===========================
Figure                         r02 (LANES = 8)             r03 (LANES = 10)
============================== =========================== ===========================
die                            174.528 x 116.370 um        179.064 x 120.420 um
core                           172.368 x 114.210 um        176.904 x 118.260 um
keep-out                       43.092 x 38.070 um          44.226 x 39.420 um
utilization (specification)    54.01%                      54.00%
utilisation_pct (sign-off)     49.96%                      49.94%
worst setup slack, SS          +35.6 ps                    +56.9 ps
WNS / TNS                      0 / 0                       0 / 0
worst hold slack before repair -12.1 ps (FF)               -11.0 ps (SS)
global route overflow          0                           not run
============================== =========================== ===========================

At r02 the worst paths were a lane's phase accumulator (a 13-bit ripple chain), the FFT twiddle partial products
behind an inverter with a fanout of 34, the stage 2 to eighth-turn path and the broadcast copies into the rotator
sums. Between the two runs only LANES and the removal of the dead index copies changed in the RTL. At r03 the worst paths all lie in
the FFT rotations (``u_fft.u_stage5.out_re[14]`` to ``u_fft.u_rotate6.re_saved[25]``, +56.9 ps), then a lane
rotator tree (+62.0 ps) and the broadcast copies into a rotator (+63.9 ps). Element outputs keep about 315 ps and
the carrier inputs 483 ps.

Hold before repair misses on 557 endpoints at r02, 530 of them macro inputs, as review finding R9 expects; the
clock tree stage repairs them. A global route of the r02 placement ended with no overflow, its tightest spot 94%
full at the south edge where the APB and scan pins meet the slope table. The picture of r03 is
``runs/placed.png``.

Not checked here: clock tree, routing, sign-off timing with extracted parasitics.
