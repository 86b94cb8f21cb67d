r17: the testbench's holes closed, all four releases on one build
=================================================================

Release 2.0's record left five weaknesses in the checks: the abandoned-request branch of ``tbf_cdc_handshake`` was
not covered at 0.833 ns, the capture mutant of ``u_config_cdc`` survived, the four-state reset check judged no data,
the ``keep_reorder_wait`` fault tied a shared reset gate in release 2.0's netlist, and releases 1.0 to 1.2 had not
been judged under ``--release`` on the build of release 2.0. This change closes them and changes no RTL and no
layout. The testbench gains checks and loses none, and the run list stays at the sign-off's twelve runs.

New checks and their failures
-----------------------------

Each new check was seen to fail on the bad input that it is written for. The mutants are in copies of the RTL, the
planted faults in copies of the bench or of release 2.0's check netlist.

============================ ============================================== ==========================================================
Check                        Bad input                                      Failing line
============================ ============================================== ==========================================================
``slope_abort`` cut accesses branch at line 114 raising the acknowledge     ``slope read after a read cut at offset 0: read of 0xc00
                                                                            gave 00000000, expected 005231a8`` (0.833 ns)
``slope_abort`` cut accesses slope table that ignores the group read        ``slope entry after a write cut at offset 12 reads
                                                                            00000000 (pslverr 0)`` (0.833 ns)
cut placement                bench copy with the reset 60 ns late           ``the slope read of group 12 lane 3 was not outstanding
                                                                            when the apb reset came``
``resets`` snapshot window   capture of ``u_config_cdc`` one core edge late ``write at -22: frame 0 must leave with the take at -17
                                                                            cycles from its boundary``, ``frame 0 leaves in 2 steps, 3
                                                                            to 3 expected`` (1.0 ns; 3 against 4 at 0.833 ns; fails at
                                                                            all 45 periods)
snapshot write edge          three-flop APB reset synchronizer              ``sweep step 0: the write ends at clk_apb edge 7 after
                                                                            rst_apb_n rises, not 6``
snapshot takes on both sides bench copy whose restart misses the boundary   ``the take never falls on both sides of the opening rule``
reset check, data            port 2's I register without its clear          ``elem_data in a core reset at a group read: unknown in 0,
                                                                            wrong in 2 of 40 cycles: miss``
reset check, valid bins      lane 7's rotator output bit 5 left open        ``elem_data of valid bins running: unknown in 2420 of 2420
                                                                            cycles: miss``
reset check, frames read out ``keep_reorder_wait`` (planted fault)          ``frames read out after a core reset in mid-frame from
                                                                            strobes before it: 2: miss``
scan chain bounds            ``lengthen_scan_chain`` (planted fault)        ``scan chain 0 clk_core: 514 flops (at most 513) ...
                                                                            miss``, ``spread 4 (at most 1): miss``
hand-off Liberty period      one arc tripled in a copy of the SS view       ``liberty SS period: FAIL, ... worst setup slack -200.9 ps
                                                                            at elem_q[10] ...``
spare kits' table            DEF copy without ``spare_dffhqnx1_17``         ``spare kits: kit 17: spare_dffhqnx1_17 missing``
release 2.0's pin source     settings copy without ``set pin_layout``       ``... has no line "set pin_layout FILE" for release 2.0's
                                                                            pins``
============================ ============================================== ==========================================================

The cut SLOPE accesses take the abandoned-request branch at every core period, counted by a counter on the branch in
a scratch copy of the testbench (``slope_abort`` alone, Verilator): 3 times at 0.8 and 0.833 ns, 28 at 0.9 ns and
33 at 1.0 ns. The abandoned flag itself is not visible at the pins: with line 114 writing 0 the runs still pass.

The snapshot sweep derives, for each step, the core edge 2T to 3T after the request and from it whether frame 0 must
leave. Over 45 periods from 0.8 to 1.0 ns the request rises 3 to 884 ps after a core edge, so the window always
holds one edge, and the branch in which a step may go either way was exercised only by a bench copy with
``clk_apb`` started 2.0 ns after ``clk_core``. The mutant is caught at every period, and its row has left the list
of mutants without a test.

The reset check loads both slope banks and a MAP in the bring-up that follows both resets, and takes each reset from
a running state at a frame boundary, mid-frame and at a group read (161 judgements, from 66). It judges the data of
a valid bin as known, not against the model. ``make reset-x`` on release 2.0 took 1 min 11 s before and 2 min 5 s
after, with its two simulations side by side.

Testbench runs
--------------

All twelve runs of ``design.json`` passed in the Verilator build at 0.8, 0.833, 0.9 and 1.0 ns on the head's RTL
(releases 1.2 and 2.0), and the runs of the testbenches that ``make release-sources`` derives passed on their own
releases' RTL at the same periods (12 runs for release 1.1, 11 for release 1.0): 140 of 140 on the merged testbench
of commit 02091bf. Before the merge, each of the two testbench changes passed alone at all 45 periods of
``tb/README.rst`` on the head's RTL, and the cut accesses also on the derived testbenches of 1.1 and 1.0. The
simulator of ``tools/`` ran the twelve runs at 0.833 and 1.0 ns. ``eco/link_test.patch`` and
``eco/error_counters.patch`` still apply to the new testbench with offsets alone.

Drop at 3.6 mW a macro
----------------------

A scratch copy of the limits with every macro at 3.6 mW (not committed) ran sign-off's ``ir`` check alone on release
2.0's final layout:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 410 s
   drop/VDD: 1.5534 % (at most 3), 10.9 mV at u_fft.u_stage3.g_macro.g_32.u_delay.u_macro (102.076, 111.696)
   drop/VSS: 1.9281 % (at most 3), 13.5 mV at u_fft.u_stage3.g_macro.g_32.u_delay.u_macro (102.076, 110.928)

Sign-off adds the figure to each macro's Liberty power at the workload (6.58 mW for each register file, 3.36 mW for
each SRAM), so this probe loads the macros more than the flow's analysis, which replaces it. Both stay under the
plan's share of 2.1% at 1.2 GHz: 1.93% in sign-off and 0.69% in the flow's analysis, each on VSS at the 32x46
register file.

Clean-ups
---------

The second V5 cut is added in one pass over the supply wires with one lookup a via, the drop report times leakage
only on logic cells, release 2.0's pin layout is named once in its settings, the Python faults share one netlist
reader and the scan order and the ECO share one chain walk. The faulted netlists of the unchanged faults and the
scan order files of all four releases are byte for byte what they were. Built alone, each change rebuilt
the four final DEFs byte for byte, and so did this run (below).

r17: clean clone
----------------

From a clean clone of 02091bf beside the locked limits, ``make signoff`` rebuilt the four layouts in 47 minutes, with
CI running beside it for the first seven. Every final DEF is byte for byte that of r16:

======= ======================================= ================================
Release Final DEF                               MD5
======= ======================================= ================================
1.0     ``build/tbf/final/tbf.def``             b9362644b65866a2ffab740f79d58280
1.1     ``build/tbf/eco/final/tbf.def``         217489e828746d7e84903ed0b48e5fe9
1.2     ``build/tbf/metal/final/tbf.def``       b2552321e76d133a9e6a2ea23cbe57f0
2.0     ``build/tbf/release_2_0/final/tbf.def`` 96ba977c387566db188d4204a65088fd
======= ======================================= ================================

Sign-off gave SIGNOFF PASS for release 2.0 with 31 checks and the figures of r16 (setup +31.6 ps, hold +8.7 ps,
85.267 mW, 45,789 synthesized cells). Every own check passed (185 pass lines, no miss; the reset check gives 161 of
them) and every hand-off read-back passed, the Liberty model now at 833 ps:

.. code-block:: text

   readback: liberty SS period: pass, clk_apb 5000 ps, clk_core 833 ps, worst setup slack 441.0 ps at elem_q[26] with no external delay
   readback: liberty FF period: pass, clk_apb 5000 ps, clk_core 833 ps, worst setup slack 633.3 ps at elem_q[26] with no external delay

On the same build each release then ran ``signoff run CONFIG --release``, one at a time
(``r17_release_excerpt.txt``):

======= ======================= ======= ========= ================== ================== ========
Release Configuration           Checks  Faults    Coverage           Mutants            Minutes
======= ======================= ======= ========= ================== ================== ========
2.0     ``tbf_2_0.toml``        31 pass 10 of 10  851/851, 359/359   28/30, 18/20       31
1.2     ``tbf.toml``            31 pass 9 of 9    851/851, 359/359   28/30, 19/20       29
1.1     ``tbf_1_1.toml``        31 pass 9 of 9    851/851, 359/359   28/30, 18/20       25
1.0     ``tbf_1_0.toml``        30 pass 9 of 9    834/834, 346/346   28/30, 18/20       24
======= ======================= ======= ========= ================== ================== ========

Each gave SIGNOFF PASS with nothing pending. Releases 1.2 and 1.1 are frozen against their base layouts with 0
changes, release 2.0 against release 1.2's outline, ports, pins and pin order with 0 changes, and each record check
is within its bounds. Coverage and mutants of releases 1.1 and 1.0 are on their derived sources and testbenches.
Every planted fault was caught with its configured message, ``keep_reorder_wait`` with ``frames read out after a core
reset in mid-frame from strobes before it`` on every release and ``tie_core_reset`` with ``elem_valid running:
unknown in 2164 ...``. The control figure of 18 of 20 comes from the same undecided proof of ``tag_index`` in each
run that shows it.

Before and after
----------------

================================== ==================== ==================== ==================== ====================
Figure                             2.0 before (r16)     2.0 after (r17)      1.2 before (r13)     1.2 after (r17)
================================== ==================== ==================== ==================== ====================
Lines covered                      849 of 851           851 of 851           851 of 851           851 of 851
Branches covered                   358 of 359           359 of 359           359 of 359           359 of 359
Mutants, all modules               27 of 30             28 of 30             27 of 30             28 of 30
Mutants, control logic             19 of 20             19 and 18 of 20      19 of 20             19 of 20
Faults caught under ``--release``  9 of 9               10 of 10             9 of 9               9 of 9
Reset check judgements             66                   161                  66                   161
Drop at 3.6 mW, sign-off           not run              1.93% (probe)        n/a                  n/a
================================== ==================== ==================== ==================== ====================

For release 2.0, ``make signoff`` read 19 of 20 in control logic and the ``--release`` run 18 of 20. In the
latter the draw's proof of the reset value of ``tag_index`` in ``tbf_reorder`` was not decided under the load of the
run and counts as a survivor, as ``tb/README.rst`` lists. The survivors over all modules are the same two in every
run: ``slope_sent`` in ``tbf_apb`` and the write enable of stage 2's delay, each with its reason in ``tb/README.rst``.

CI on a clean clone of 02091bf with an empty ``HOME`` passed ten of ten steps in 6 minutes 58 seconds, its sign-off
subset at 0.833 ns reading 851 of 851 lines, 359 of 359 branches and mutants 28 of 30 and 19 of 20.

Not checked
-----------

* The draws of ``--seed 2`` and ``--seed 3`` were not repeated with the new checks.
* The simulator of ``tools/`` ran the twelve runs at 0.833 and 1.0 ns only, and not on the derived testbenches.
* The branch counts come from a counter in a scratch copy of the testbench, not from the sign-off's coverage.
* The reset check judges the data of a valid bin as known, not against the model, and keeps one map with the link
  test off.
* The scan check's bound of 513 flops is derived from the chain count and the flops, because the specification gives
  no shift time.
* Commit 5fcead3 came after r17. It makes the fault scripts' shared netlist reader stop on a pin that is not found
  exactly once. The five netlist faults wrote byte-identical netlists and messages with it on the check netlists of
  all four releases, and ``--only faults`` on release 2.0 caught all five, but the ``--release`` runs were not
  repeated on it.
