r13: release 1.2 from the head's sources, and the testbench at three core periods
==================================================================================

The head now holds release 1.2's RTL, model, testbench and vectors, with both ECO patches folded in and the link
test pattern committed beside its generator. Releases 1.1 and 1.0 are derived from them by taking
``eco/error_counters.patch`` and then ``eco/link_test.patch`` back, and each release has its own sign-off
configuration. The testbench now runs at any core period from 0.8 to 1.0 ns, the constraints take the core period as
a variable, and the reset and scan checks are stronger. r13 shows that none of this moved a release.

r13 cloned commit 8a70fe9 into a folder beside the locked limits with an empty ``build/``. ``make signoff`` rebuilt
the three layouts from the committed files and gave SIGNOFF PASS for release 1.2, with every own check and
hand-off read-back passing, in 36.4 minutes. The three final DEFs are those of r11 byte for byte:

======= ======================= ==================================
Release DEF                     md5
======= ======================= ==================================
1.0     build/tbf/final         b9362644b65866a2ffab740f79d58280
1.1     build/tbf/eco/final     217489e828746d7e84903ed0b48e5fe9
1.2     build/tbf/metal/final   b2552321e76d133a9e6a2ea23cbe57f0
======= ======================= ==================================

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 172 s
   PASS  faults       4 of 4 items passed, 61 s
           note: 5 faults are planted only at a release
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_frame_cycles=256 bench_valid_pct=100 bench_latency_cycles=528 bench_latency_spread_cycles=0
     synth_cells=44095 die_area_um2=21786 core_area_um2=21141 cell_area_um2=7549.9 wire_length_um=2.1438e+05
     power_mw=74.946 period_ns=1 setup_slack_ns=0.049067 hold_slack_ns=0.009729 timed_endpoints=33624
     exceptions=20 excepted_endpoints=680 max_delays_ns=1
   SIGNOFF PASS tbf: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check against release 1.1 kept base layers, ports, pins, pin order, outline and clock trees, with 0
cells added, removed, moved or resized and 22 nets rerouted, as in r11. The testbench's twelve runs, now with the
period rules below, passed on the RTL and the final netlist. Mutants caught 27 of 30 and 19 of 20 in control logic
(one proved equivalent and one set aside by the sign-off), and coverage reached 851 of 851 lines and 359 of 359
branches. The own checks passed with 85 pass lines: the scan shift check held 7,949 flops in 16 chains to release
1.1's stitching record, and the reset check took core, APB and joint resets in mid-traffic with seven ports enabled.

Each release's configuration then ran under ``--release`` on the same build, one after another
(``r13_release_excerpt.txt`` has release 1.2's lines):

============= ========================= ============================================================ ========
Release       Configuration             Verdict                                                      Minutes
============= ========================= ============================================================ ========
1.2           ``signoff/tbf.toml``      SIGNOFF PASS, 31 checks, 9 of 9 faults, nothing pending      25.1
1.0           ``signoff/tbf_1_0.toml``  SIGNOFF PASS, 30 checks (nothing frozen), 9 of 9 faults      20.0
1.1           ``signoff/tbf_1_1.toml``  SIGNOFF PASS, 31 checks, frozen against 1.0, 9 of 9 faults   20.7
============= ========================= ============================================================ ========

Release 1.0's configuration is new. It reads ``eco/design_1_0.json``, whose files are the sources taken back to
release 1.0, and plants its faults in release 1.0's database. It keeps its record under its own name, because its
synthesized cells (45,409) and excepted endpoints (676) differ from release 1.2's beyond the record's allowance. A
run with ``--record`` on the working build wrote that record, and its figures equal those recorded at release 1.0's
design commit (wire length 210,105 um, cell area 7,465.28 um2, setup +49.062 ps). An earlier ``--release`` run there
had failed only on that record and on one fault whose expected text named release 1.1's chain length (513 flops,
where release 1.0's chain 5 holds 512).

The testbench at three core periods
-----------------------------------

Before the change, run the way sign-off runs it with only the design description's core period changed, every run
passed at 1.0 ns and ``test=resets`` failed at 0.833 ns (5 errors) and 0.8 ns (13 errors) in its snapshot sweep.
The sweep timed its resets and write in ns but stepped the carrier restart in core cycles, so only the 5:1 ratio of
the clocks moved the write by one cycle a step, and at 0.833 ns the write landed 89 to 110 cycles after frame 0's
boundary. The design's behaviour there is the specified one: the ports may open only at a boundary 15 cycles or more
after the first snapshot (*alresford-tbf interface*, section *Resets*), so frame 0 had to stay closed and frame 1
left. The model holds no snapshot timing and takes no side. ``tb/README.rst`` gives the rules that the bench now
follows. On the same scratch descriptions after the change (not committed), on the head's RTL:

=========== =========================================== ====================================================
Core period Sign-off ``--only design,bench``            Result
=========== =========================================== ====================================================
1.0 ns      ``make signoff`` above                      bench 16 of 16 items passed
0.833 ns    ``build/scratch/tbf_0833.toml``              design 14 of 14, bench 16 of 16 items passed
0.8 ns      ``build/scratch/tbf_08.toml``                design 14 of 14, bench 16 of 16 items passed
=========== =========================================== ====================================================

The Verilator build with ``+period_ns`` ran all twelve runs at 45 periods from 0.800 to 1.000 ns (5 ps steps, with
0.833, 0.8333, 0.889 and 0.8889) and passed 540 of 540; the testbench before the change failed ``resets`` at 44 of
them, ``slope_abort`` at 9 and ``link_test`` at 2. Each changed check was seen to fail on a spoiled copy, and those
lines are in ``tb/README.rst``.

CI
--

``.ci/run`` on a clean clone of 8a70fe9 with an empty ``HOME`` passed all ten steps in 4 minutes 58 seconds. The
equivalence of the two ECOs took 120 s and 50 s, down from 219 s and 166 s, because their second make no longer
rebuilt release 1.0's layout against the ECO's netlist directory.

Not run
-------

Mutants and coverage ran at 1.0 ns only, and no gate-level run or sign-off check other than the testbench ran at
0.833 or 0.8 ns here (run r12 has the layout at 0.833 ns). Commits after 8a70fe9 change only ``runs/`` and the
README.
