.. ==========================================================================
.. 15_release_1_1.rst   Release run of release 1.1
.. ==========================================================================

==============================
Run 15: Release 1.1
==============================

1. Purpose
==========

Release 1.1 is commit 213fbcf on main, the tree that this run judged. Its
design, constraints, flow, ECO scripts and views equal those of 685623d,
which run 14 signed off: the commits between the two changed only the
README, the integration notes, the review record and the records of runs 13
and 14, among them runs/signoff.csv as run 14 wrote it. This run applied
the sign-off command's release bars (``make release``, which runs ``signoff
run signoff/alnasl_dse_eco.toml --release``) to the clean build of run 14 in
the same clone, fast-forwarded to 213fbcf, with an empty HOME, on cores 0 to
14 at eight threads. make found every stage of that build up to date and
rebuilt nothing.

2. Result
=========

The run took 90 minutes and ended as follows.

::

   PASS  bench        19 of 19 items passed, 344 s
   PASS  coverage     3 of 3 items passed, 1919 s
   PASS  mutants      2 of 2 items passed, 2846 s
   PASS  gatesim      24 of 24 items passed, 3219 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       9 of 9 items passed, 2192 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alnasl_dse_eco: 32 passed; not applicable: antenna, levels

At a release only the design's own twelve bench runs count for coverage and
mutants, without the two extra runs on the RTL (gates open and
``reset_rules``). They reached 99.9% of lines (1,512 of 1,514) and 98.9% of
branches (732 of 740), and caught 30 of 30 drawn mutants and 20 of 20 in
control logic. The record check found all 16 of its items within their
bounds of runs/signoff.csv, which run 14 wrote, so the figures of run 14
stand for the release: setup +101.6 ps (func, SS), hold +12.3 ps (FF), cell
area 8,127.9 um2 and 55.7 mW on the workload (estimate). The ECO's goals (8
of 8) and its ``[frozen]`` keep passed as in run 14, and all nine planted
faults were caught.

The release is checked out with ``git checkout 213fbcf``, and ``make
signoff`` there rebuilds and signs it off as run 14 did; ``make release``
then applies these bars.

3. Not covered
==============

The release bars judge what the sign-off command judges. The bench checks
and views that main gained after this commit (run 16) are not part of
release 1.1. The items that the README lists as open stay open in release
1.1.
