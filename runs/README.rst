Runs
====

Each run that decided something has a record beside this table. Slacks are at SS in the func mode. Placed
figures use ideal clocks and wires estimated from placement; hold is at FF unless noted.

===== ============================== ============ ======= ======= ========= ======== ====== ========== =========================
Run   Stage reached                  LANES        WNS ps  TNS ps  Hold ps   Overflow DRC    Cells      Area um2
===== ============================== ============ ======= ======= ========= ======== ====== ========== =========================
r01   synthesis                      8            0       0       n/a       n/a      n/a    39,623     9,074 (cells and macros)
r01   synthesis                      10           0       0       n/a       n/a      n/a    44,141     9,681 (cells and macros)
r02   detailed placement             8            0       0       -12.1     0        n/a    42,122     core 19,686
r03   detailed placement             10           0       0       -11.0 SS  0        n/a    see r03    core 20,921
r04   whole sign-off, FAIL (ir)      10           +54.6   0       +8.4      0        0      50,022     cells 7,437
r05   whole sign-off, PASS           10           +49.1   0       +9.7      0        0      50,295     cells 7,465
r06   whole sign-off, PASS, clean    10           +49.1   0       +9.7      0        0      50,295     cells 7,465
r07   release sign-off, PASS         10           +49.1   0       +9.7      0        0      50,295     cells 7,465
r08   ECO trial, whole cones         10           n/a     n/a     n/a       51       10,004 see r08    n/a
r08   release 1.1 sign-off           10           +49.1   0       +9.7      0        0      51,073     cells 7,550
r09   release 1.1, final testbench   10           +49.1   0       +9.7      0        0      51,073     cells 7,550
r10   release 1.2, FAIL (faults,     10           +49.1   0       +9.7      0        0      51,073     cells 7,550
      record)
r11   release 1.2 sign-off           10           +49.1   0       +9.7      0        0      51,073     cells 7,550
r12   trial at 0.833 ns, routed, no  10           +33.9   0       +9.0      0        n/a    50,953     cells 7,607
      release (slack check alone)
r13   releases 1.2, 1.1, 1.0 from    10           +49.1   0       +9.7      0        0      51,073     cells 7,550
      the head's sources, each PASS
r14   release 2.0, whole sign-off,   10           +37.2   0       +11.9     0        0      51,544     cells 7,650
      FAIL (pins, faults, record)
r15   release 2.0, record            10           +31.6   0       +8.7      0        0      50,863     cells 7,575
r16   release 2.0, clean clone, PASS 10           +31.6   0       +8.7      0        0      50,863     cells 7,575
r17   releases 2.0, 1.2, 1.1, 1.0 on 10           +31.6   0       +8.7      0        0      50,863     cells 7,575
      one build, new checks, PASS
r18   release 3.0, 70%, record;      10           +45.6   0       +9.4      0        0      49,466     cells 7,458, die 17,249
      faults copy FAIL, mended
r19   releases 3.0 and 2.0 from a    10           +45.6   0       +9.4      0        0      49,466     cells 7,458, die 17,249
      clean clone, all five
      --release, PASS
r20   release 3.1, gated macro       10           +49.1   0       +9.2      0        0      49,508     cells 7,453, die 17,249
      clocks, record, clean clone
      of all six
r21   release 4.0 at 0.833 ns on the 10           +27.8   0       +10.5     0        0      50,997     cells 7,592, die 17,249
      compact outline, record FAIL
      (faults), mended; clean clone
      of all seven, 3.1 and 4.0 PASS
r22   releases 2.0, 1.2, 1.1, 1.0    10           +31.6   0       +8.7      0        0      50,863     cells 7,575
      --release on r21's build, PASS
r23   release 4.0 with the APB reset 10           +31.9   0       +8.5      0        0      51,372     cells 7,637, die 17,249
      and status mends, record;
      clean clone, 3.1 and 4.0 PASS
r23   release 3.1 with the same      10           +47.9   0       +7.3      0        0      49,549     cells 7,451, die 17,249
      mends, record
r24   release 4.0 with the slope     10           +34.0   0       +9.0      0        0      51,030     cells 7,604, die 17,249
      answer mend, record; clean
      clone, 3.1 and 4.0 PASS
r24   release 3.1 with the same      10           +44.5   0       +11.0     0        0      49,661     cells 7,467, die 17,249
      mend, record, faults FAIL on
      a stale folder, then PASS
===== ============================== ============ ======= ======= ========= ======== ====== ========== =========================

Synthesis slack is the synthesis tool's own estimate from its layout model. The DRC column is filled from the
first routed run on. Routed slacks are sign-off's, on extracted parasitics.

``r11_spares.txt``, ``r11_layers.txt`` and ``r11_changes.png`` are copies of what ``make release-1.2`` wrote in the
build of r11: the spares that release 1.2 uses and those left, the GDS compared with release 1.1's layer by layer,
and the changed wires.

``r15_spare_kits.txt`` is a copy of ``spare_kits.txt``, which the placement stage of release 2.0 wrote in the build of
r15 (and r16 byte for byte): each kit's share and bin and the point that it was placed at before legalization.
``r15_routed_2_0.png`` is the picture that ``make release-2.0`` drew of release 2.0's final database.

``r17_testbench_holes.rst`` records the checks added after release 2.0 (cut SLOPE accesses, the snapshot window,
the reset check with slope tables and a map, the narrow reorder-wait fault, the scan chain bounds, the hand-off
Liberty period) and the run that judged all four releases on one build, with ``r17_release_excerpt.txt``. Its
figures are release 2.0's, whose layout is r16's byte for byte.

``r21_release_4_0.rst`` records release 4.0 and the trace of release 3.1's clock spread, with
``r21_routed_4_0.png``, the picture that ``make release-4.0`` drew of its final database, and
``r21_signoff_excerpt.txt`` and ``r21_release_excerpt.txt``, the verdict lines of the clean clone's ``make signoff``
and of the ``--release`` runs on its build: releases 4.0, 3.1 and 3.0 in r21, then releases 2.0, 1.2, 1.1 and 1.0
in r22, whose row gives release 2.0's figures (its layout is r16's byte for byte).

``r23_status_mends.rst`` records the mends of the APB reset, the status copy's swap flag and the status handshake,
the checks that found each fault, and releases 3.1 and 4.0 laid out anew, with ``r23_routed_4_0.png`` and
``r23_routed_3_1.png``, the pictures that ``make release-4.0`` and ``make release-3.1`` drew of their final
databases, and ``r23_signoff_excerpt.txt``, the verdict lines of the clean clone's ``make signoff`` and of the
``--release`` runs of releases 4.0 and 3.1 on its build.

``r24_slope_answer.rst`` records the mend of the SLOPE answer at the edge at which the APB reset asserts, the check
that found it, and releases 3.1 and 4.0 laid out anew, with ``r24_routed_4_0.png`` and ``r24_routed_3_1.png``, the
pictures that ``make release-4.0`` and ``make release-3.1`` drew of their final databases, and
``r24_signoff_excerpt.txt``, the verdict lines of the clean clone's ``make signoff`` and of the ``--release`` runs
of releases 4.0 and 3.1 on its build.

``history.rst`` follows each release through the runs that built and judged it, with the notes behind the figures
of the targets table in the top-level README.

``r18_release_3_0.rst`` records release 3.0, the compact outline: its sizing, the first placement and global route
with the congestion map, the record run and the comparison with release 1.2. ``r18_routed_3_0.png`` is the picture
that ``make release-3.0`` drew of its final database, and ``r18_congestion_3_0.png`` the map that ``make
congestion-3.0`` drew of its global route (usage of the tracks on M2 to M7 per gcell, macros and the keep-out
outlined, the southwest corner and the crossbar dashed).
The same record gives run r19, the clean-clone proof of releases 3.0 and 2.0 and the ``--release`` runs of all five
releases on one build, with ``r19_release_excerpt.txt``.

``r20_release_3_1.rst`` records release 3.1, the power recovery: the sources of the earlier releases taken back,
the macros moved clear of the M9 straps, the gated macro clock pins against their registers, power by part and by
macro against the estimate and release 3.0, the record run and the clean-clone proof of all six releases.
``r20_routed_3_1.png`` is the picture that ``make release-3.1`` drew of its final database.
