r09: release 1.1 on the final testbench
=======================================

r08 signed release 1.1 off on design commit 803ccd9, but its mutants check drew one survivor that the release 1.0
draw had not: the crossbar's ``enable_active`` reset to 1 for port 0. Commit 73bf71e gave the testbench a core
reset shorter than a clock period, which the survivor fails, and changed nothing else: the RTL and model hunks of
``eco/link_test.patch`` are byte for byte those of 803ccd9.

Commit f791231 (design 73bf71e) was cloned beside the locked limits with an empty ``build/``. ``make signoff``
rebuilt both layouts to GDS and ran ``signoff run signoff/tbf.toml``, which gave SIGNOFF PASS with 31 checks passed
and antenna, rebuilt and levels not applicable. The own checks passed (70 pass lines, no miss) and every hand-off
view was built and read back, in 25.7 minutes. ``signoff run signoff/tbf.toml --release`` then gave SIGNOFF PASS on
the same build, 31 checks passed, nothing pending, all seven planted faults caught, in 20.4 minutes.

The layout is r08's: the final DEF of release 1.1 has the same md5 (217489e828746d7e84903ed0b48e5fe9), and release
1.0's final DEF is again b9362644b65866a2ffab740f79d58280. Every figure of ``runs/r08_release.rst`` therefore holds,
and the record check passed on all 19 recorded figures. The mutants check catches 27 of 30 mutants and 19 of 20 in
control logic, against 26 of 30 and 18 of 20 in r08, and coverage stays at 100% of 851 lines and 359 branches.
Excerpts are in ``r09_release_excerpt.txt``.
