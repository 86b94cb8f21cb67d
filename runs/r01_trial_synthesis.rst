r01: first synthesis and the choice of LANES
============================================

The full RTL was synthesized at 1.0 GHz with the SS libraries, RVT first with LVT and SLVT, registers kept under
their RTL names. At the planned LANES = 8 it gave 39,623 cells (39,572 without buffers and ties), 7,380 flops,
10 clock gates and 9,074.5 um2 of cells and macros, with a Vt mix of 80.5% RVT, 16.3% LVT and 3.2% SLVT. The same
RTL at LANES = 10 gave 44,141 cells, so each lane costs about 2,260 cells with its rotator, weight lane, broadcast
copy share and crossbar share.

The planned size is about 52,000 cells. LANES is allowed from 6 to 10, and 10 comes nearest, so the top was set
to LANES = 10. Nothing was added to reach a size. The first synthesis at LANES = 10 in the committed flow gave
43,827 cells and 7,942 registers after the dead index copies in the broadcast and reorder were taken out of the RTL.

========== ======= ========= ============ ==============
LANES      Cells   Flops     Area um2     Estimate slack
========== ======= ========= ============ ==============
8          39,623  7,380     9,074.5      +2.1 ps
10         44,141  n/a       9,680.9      met
10 (final) 43,827  7,942     9,683.5      met
========== ======= ========= ============ ==============

The estimate's worst path at LANES = 8 was a full-adder chain from ``u_fft.u_rotate4.out_re[0]`` into the stage 4
butterfly. With ideal clocks and unbuffered nets the raw netlist reads -2.5 ns, all from unbuffered high-fanout nets
(a reorder write-mask flop drives 33 macro pins), which placement repair buffers (r02, r03).
