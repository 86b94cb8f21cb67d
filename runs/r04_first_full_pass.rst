r04: first full pass to GDS and the whole sign-off
==================================================

The placed design of r03 was taken through the clock trees, global and detailed routing, an ECO stage, fill and
the GDS merge, and the whole sign-off ran on it once (``signoff run signoff/tbf.toml``). It ended SIGNOFF FAIL
with 25 checks passing and ir, drc, lvs and record failing.

================== ============ ======== ========== ========= ========= ======== ===========
Stage              Setup SS ps  TNS ps   Hold FF ps Overflow  Router    Cells    Area um2
================== ============ ======== ========== ========= ========= ======== ===========
placed (ideal)     +49.5        0        n/a        n/a       n/a       47,563   7,175.6
clock trees        +30.7        0        +10.0      n/a       n/a       49,673   7,403.8
global route       +29.1        0        +9.5       0         n/a       50,022   7,436.8
detailed route     +43.4        0        +9.3       n/a       0         50,022   7,436.8
ECO                +43.4        0        +9.3       n/a       0         50,022   7,436.8
sign-off           +54.6        0        +8.4       n/a       0         50,022   7,436.8
================== ============ ======== ========== ========= ========= ======== ===========

The clock tree of ``clk_core`` has 204 to 224 ps of insertion at the registers with 20 ps of skew at SS, and all
seven macro clock pins lie within 2.7 ps of the register mean. 1,880 hold buffers were added, 1,326 of them on
macro input paths, and all 756 timed macro inputs meet hold at both corners with at least 14.4 ps (R9).

Three faults were found and fixed between layouts in this run. Vias dropped onto the macros' M4 pins beside their
own M4 supply stripes gave 766 router violations, cured by M3 and M5 blockage strips along each pin edge. Sign-off
found 50 ports without a buffer, so every port now gets one. The ``scan_mode`` net had 9 pins at up to 376 ps of
slew against 320, because the timer gives a net under case analysis no slew; repair now runs with the case lifted.

The failing checks of the sign-off run::

    ir   drop/VDD: 4.0291 % (at most 3), 28.2 mV at u_fft.u_stage3.g_macro.g_32.u_delay.u_macro
    ir   drop/VSS: 4.3431 % (at most 3), 30.4 mV at u_fft.u_stage3.g_macro.g_32.u_delay.u_macro
    drc  gds/wires: 61013 wires, vias or pins of the database are missing from the GDS
    lvs  gds/cells: 11 cells differ between the GDS and the database
    record  runs/signoff.csv has no row for tbf

drc and lvs failed on a stale GDS: a make rule did not stream it again after the final stage was rebuilt. With
the rule mended, both passed on a rerun of those two checks alone. The drop sits at the 32x46 register file,
6 um wide, whose M4 supply pins met only 11 via stacks a net at the M9 strap pitch of 4.8 um, each stack with a
single cut at V5, while the standard-cell rails dropped only 0.4%. The grid's M9 pitch was halved to 2.4 um for
r05. Power at the workload was 74.8 mW, of which 54.2 mW is counted in the macros: sign-off adds the
specification's 3 mW for each macro to the power that its typical Liberty gives.
