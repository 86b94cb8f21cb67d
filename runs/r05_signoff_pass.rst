r05: grid pitch halved, whole sign-off passes
=============================================

r04 failed only the static drop, at the 32x46 register file, once its stale GDS was streamed again. The M9 strap
pitch was halved from 4.8 to 2.4 um so that two straps of each net cross every macro's M4 supply pins, the Vt
recovery stage was put between the ECO and the final stage, and the flow was run again from the power grid to the
GDS. ``signoff run signoff/tbf.toml --record`` then gave SIGNOFF PASS with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable (the excerpt is ``r05_signoff_excerpt.txt``, the figures
``signoff.csv``). The project's own checks (``make own-checks``) passed on the final database.

===================================== ================= =================
Figure                                r04               r05
===================================== ================= =================
static drop, worst rail               4.34% (30.4 mV)   2.08% (14.6 mV)
setup slack, SS                       +54.6 ps          +49.1 ps
hold slack, FF                        +8.4 ps           +9.7 ps
clock skew at the registers           20 ps             22.9 ps
power at the workload                 74.8 mW           74.9 mW
placed cells                          50,022            50,295
hold buffers                          1,880             1,987
router and DRC violations             0 and 0           0 and 0
mutants caught, all and control       26/30, 18/20      27/30, 18/20
coverage, lines and branches          100%, 99.7%       100%, 100%
===================================== ================= =================

The Vt recovery stage found nothing to raise: the closed design holds 3.32% SLVT, 10.35% LVT and 86.33% RVT of
50,295 standard cells, because synthesis and repair take RVT first and only the paths that need it get LVT or SLVT.
The scan shift simulation moved a pattern through all 16 chains (fifteen of 511 to 513 ``clk_core`` flops, one of
256 ``clk_apb`` flops, 7,937 flops in all), and the four-state run found no control output unknown after reset.

Not checked here: the sign-off figures rest on the SRAMs' typical-only models and are estimates where they involve
the macros. The run used the design before the outline was frozen; the floorplan script since takes the frozen
441 rows by 3,288 sites, which equal the figures it computed, and the rebuilt layout gives the same cell count and
hold buffer count.
