r07: release 1.0
================

Commit 33275e7 was cloned beside the locked limits with an empty ``build/``. ``make signoff`` rebuilt the layout to
GDS, ran ``signoff run signoff/tbf.toml`` (SIGNOFF PASS, 30 checks, the lock now compared and the two floorplan
faults caught), passed the own checks and built and read back every hand-off view, in 25.8 minutes.
``signoff run signoff/tbf.toml --release`` then ran on the same build and gave SIGNOFF PASS with 30 checks passed
and frozen, antenna, rebuilt and levels not applicable, in 21.9 minutes. At a release the faults check also plants
the three faults that need the routed database, and all five were caught (``r07_release_excerpt.txt``).

============================== ====================================================================
Fault                          Caught by
============================== ====================================================================
``apb_pins_west``              floorplan check: ``on the west side, not south``
``wide_outline``               utilization: ``(target 54% within 1 point): miss``
``slvt_swap``                  Vt mix: ``(at most 28%): miss``
``unscan_flop``                scan shift: ``0 scan inputs after``
``tie_core_reset``             four-state reset check: ``elem_valid after reset: unknown in 2000 of 2000 cycles``
============================== ====================================================================

Every main figure equals r06's, and the record check passed on all 19. The hand-off read-backs passed: the LEF with
the block as a macro (outline, 360 pins on their edges, 74 supply shapes of each net, obstructions over the outline
less the keep-out), both Liberty views (clock to ``elem_q[10]`` 349.2 to 372.8 ps at SS and 179.7 to 189.8 ps at
FF), the LVS netlist against the layout's 328,274 components, and each SPEF against the final netlist. The
constraints read back with the SPEF give sign-off's slacks (setup +49.1 ps and hold +30.3 ps at SS, hold +9.7 ps at
FF).

============================ ============================== ==============================
Figure                       r06                            r07
============================ ============================== ==============================
sign-off verdict             PASS, 28 checks                PASS at release, 30 checks
setup slack, func, SS        +49.1 ps                       +49.1 ps
hold slack, FF               +9.7 ps                        +9.7 ps
static drop, worst rail      2.08%                          2.08%
placed cells                 50,295                         50,295
Vt mix, SLVT and RVT         3.32% and 86.33%               3.32% and 86.33%
faults caught                none listed                    5 of 5
============================ ============================== ==============================

The Vt recovery stage had nothing to raise and moved no cell. Its report gives the shares before and after
against the specification's bar, with the flow's own slacks at both corners.

Not checked here: figures that involve the SRAMs rest on their typical-only models and are estimates, the DRC deck
ran on 47 of the die's 234 windows, and the kit's one set of extraction rules serves every corner. The views were
read back by the open tools only; the LEF has not been used by a chip-level router.
