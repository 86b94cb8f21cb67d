r14 to r16: release 2.0, the 1.2 GHz speed grade
=================================================

Release 2.0 is release 1.2's RTL laid out anew at a core period of 0.833 ns. The runs below built it from the
committed files of the head, with ``design.json`` at 0.833 ns, ``constraints/func_2_0.sdc`` at 833 ps and
``signoff/tbf_2_0.toml``, and judged it beside the locked limits.

r14: first layout and sign-off, FAIL
------------------------------------

The first layout took its netlist from synthesis at 833 ps (best of four builds) and placed the 72 spare kits by
logic density. Its first whole sign-off failed four checks:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 126 s
           fail pins: 225 changes: carrier_i[0] (was M4 0.0 76.752 0.084 76.776, is M4 0.0 76.848 0.084 76.872) ...
           fail pin_order: 16 changes: carrier_frame (was left edge after carrier_i[7], is left edge after carrier_q[1]) ...
   FAIL  exceptions   2 of 3 items passed, 947 s
   ERROR faults       1 of 4 items passed, 337 s
   ERROR record       0 of 1 items passed, 0 s

* Pins. The floorplan stage lets the pin placer order the carrier pins within their region by the netlist, so a new
  netlist moved them. Release 2.0 now takes every signal pin from release 1.2's final DEF, shape for shape
  (``pin_layout`` in ``flow/release_2_0.tcl``), and the frozen check passed from r15 on.
* Exceptions. The shift constraints' comments were changed while the run read them, so the check matched its
  exceptions to the wrong lines. A run on the unchanged file passed with 20 exceptions over 680 endpoints.
* Faults. The two placement faults needed release 1.2's database in their copies, and the reorder-wait fault found no
  reset pin next to the flag, because repair had put three buffers between the reset gate and it. The placement
  fault that moves the APB pins now runs on the base layout, whose stage places pins, and the reorder-wait fault
  follows buffers and inverters where the gates next to the flag take no reset term.
* Record. Release 2.0 had no rows yet.

The same run read 2.34% on VSS at the 32x46 register file with 3 mW a macro, above the block's 2.1% share. The
flow's analysis put the limit at that macro's single V5 cuts, and release 2.0 now has a second cut in every macro
stack (``macro_v5_cuts``), 3,496 cuts in the existing pads.

Two side runs on r14's build answered questions of the plan:

* Finding G1. A copy of ``signoff/tbf_2_0.toml`` that names release 1.2's layout, design description and
  constraints (three lines changed, in ``build/scratch``, not committed) ran design, bench, placement, slack and
  goals. Every goal passed but the period:

  .. code-block:: text

     FAIL  goals        6 of 7 items passed, 0 s
             fail period_ns: 1 (at most 0.8333)

* ``max_delays_ns``. Sign-off's figure read 1.833 with the functional bounds at 0.833 ns and the shift bounds at
  1 ns. A scratch copy with the shift bounds at 0.5 ns read 1.333, and releases 1.0 to 1.2, with 1 ns in both
  modes, read 1. The figure therefore adds the distinct longest bounds of the modes. It is recorded, not judged. The
  limit of 1.0 ns on the longest bound is judged by the sdc check in each mode, and passes with 0.833 ns in func
  and 1 ns in shift. The shift bounds stay at 1 ns, the specification's longest, a tenth of the 10 ns shift period.

r15: record
-----------

``signoff run signoff/tbf_2_0.toml --record`` on the layout with the pins and V5 cuts passed 29 checks and wrote
release 2.0's rows into ``runs/signoff.csv``. Its faults check failed on one message: in this netlist the reset
reaches the reorder's waiting flag only through an AND gate that repair shares with the rest of the core's reset
logic, so the planted fault holds more than the flag in reset, and the reset check misses ``elem_valid`` from its
first run on. ``says`` now names that line, and ``--only faults`` passed 4 of 4. The release-only faults were
planted by hand on the same database and each was caught with its configured message.

r16: clean clone
----------------

From a clean clone of ea199c3 beside the locked limits, ``make signoff`` rebuilt the four layouts in 33.4 minutes.
The final DEFs of releases 1.0, 1.1 and 1.2 are byte for byte those of r13 (b9362644..., 217489e8...,
b2552321...), and release 2.0's equals r15's (96ba977c...). Sign-off gave SIGNOFF PASS with 31 checks, every own
check passed (101 pass lines) and every hand-off read-back passed. ``signoff run signoff/tbf_2_0.toml --release``
then gave SIGNOFF PASS on the same build, with all nine faults caught and the record within 2%
(``r16_release_excerpt.txt``). CI on a clean clone of ea199c3 with an empty ``HOME`` passed ten of ten steps in
6 minutes 36 seconds. The ``--release`` runs of releases 1.0, 1.1 and 1.2 were not repeated on r16's build.

Before and after
----------------

Release 1.2 at 1.0 ns from r13 (the same layout as r11), release 2.0 at 0.833 ns from r15. Slacks are sign-off's
on its own extraction, the classes come from ``make worst-paths`` on the same parasitics.

=================================== ============================ ============================
Figure                              Release 1.2, 1.0 ns          Release 2.0, 0.833 ns
=================================== ============================ ============================
Setup WNS at SS, func               +49.1 ps                     +31.6 ps
Setup at SS, shift                  +621.5 ps                    +556.6 ps
Hold at SS, at FF                   +30.3 ps, +9.7 ps            +35.4 ps, +8.7 ps
Carrier input, element output       +339.5 ps, +281.0 ps         +180.1 ps, +113.1 ps
APB input, output                   +1826.0 ps, +2083.7 ps       +1985.2 ps, +2084.8 ps
FFT rotations                       +49.1 ps                     +31.6 ps
Rotator trees                       +49.9 ps                     +42.7 ps
FFT butterflies                     +69.9 ps                     +47.0 ps
Crossbar                            +58.0 ps                     +62.8 ps
Weight lanes                        +103.3 ps                    +57.9 ps
Slope table                         +236.8 ps                    +121.2 ps
Crossings                           +102.0 ps                    +77.1 ps
Macro inputs, outputs               +148.4 ps, +636.1 ps         +238.2 ps, +464.3 ps
Broadcast copies                    +642.5 ps                    +437.2 ps
Vt mix (SLVT, LVT, RVT of cells)    3.27%, 10.28%, 86.45%        7.51%, 29.75%, 62.74%
Power at TT, workload               74.95 mW                     85.27 mW
 macros, clock, logic, leakage      54.21, 4.06, 16.68, 0.93 mW  60.63, 4.94, 19.70, 0.96 mW
Worst rail, sign-off, 3 mW          2.08% (VSS)                  1.81% (VSS)
Worst rail, flow analysis, 3 mW     0.75% (VSS)                  0.58% (VSS)
Worst rail, flow analysis, 3.6 mW   not run                      0.69% (VSS)
Synthesized cells                   44,095                       45,789
Placed cells, cell area             51,073, 7,549.9 um2          50,863, 7,575.5 um2
Utilization (scan netlist)          54.02%                       54.78%, 72 spare kits counted
Wire length                         214,376 um                   217,469 um
clk_core insertion at SS, skew      209.6 ps, 23.2 ps            225.8 ps, 16.8 ps
Die area, outline, pins             21,786.5 um2                 the same, frozen check passes
=================================== ============================ ============================

The clock rows come from the worst-paths report (insertion mean and spread over the 7,695 register clock pins at
SS), the drop of release 1.2 in the flow's analysis from its own run at 1.0 ns. The flow's analysis gives each macro
the stated power in place of its Liberty power, while sign-off adds 3 mW to it, which is why sign-off reads higher.
Leakage of the standard cells alone is 0.055 mW in release 2.0 (SLVT 0.036, LVT 0.015, RVT 0.004 mW).

Most classes lost 15 to 210 ps against 1.0 ns, as the period lost 167 ps, and logic depth still sets each. The
crossbar gained 5 ps and the macro inputs 90 ps, which the new placement gave. The closest class is the FFT's
twiddle rotation in stage 4 (``u_rotate4.sine_digits`` to ``im_saved``). None of the plan's remedies was needed.

Not checked
-----------

* Mutants and coverage ran on the design description at 0.833 ns in sign-off's draw (27 of 30, 19 of 20, the same
  survivors as at 1.0 ns). Coverage is 849 of 851 lines and 358 of 359 branches: the abandoned-request branch of
  ``tbf_cdc_handshake`` (lines 113 and 114) is not reached at 0.833 ns. The testbench is locked, so this stays a
  listed miss (``tb/README.rst``, section *Coverage*).
* The flow's drop analysis holds the M9 pins at the supply, so the chip's grid is not modelled, and its activity
  comes from a simulation without delays.
* The DRC deck ran on 47 of the die's 234 windows. The added V5 cuts raise the markers of a rule that stock blocks
  break too and that sign-off does not judge.
* SRAM timing and power rest on typical-only models and are estimates.
