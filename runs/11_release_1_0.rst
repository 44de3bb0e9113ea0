.. ==========================================================================
.. 11_release_1_0.rst   Release run of release 1.0
.. ==========================================================================

==============================
Run 11: Release 1.0
==============================

1. Purpose
==========

Release 1.0 is commit 5cc81a1 on main. The run judged commit 5d8d23a with
the runs/signoff.csv that run 10 wrote, which is the tree of 5cc81a1 less
the run 10 record, and 5d8d23a's design,
constraints, flow and views equal those of 5921c95, the commit that run 10
signed off. Only the
``make release`` target and the review record changed between the two.
This run applied the sign-off command's release bars (``make release``,
which runs ``signoff run signoff/alnasl_dse.toml --release``) to the clean
build of run 10 in the same clone, fast-forwarded to 5d8d23a, on cores 0
to 14.

2. Result
=========

The run took 78 minutes and ended as follows.

::

   PASS  faults       9 of 9 items passed, 2392 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alnasl_dse: 31 passed; not applicable: frozen, antenna, levels

At a release only the design's own twelve bench runs count for coverage and
mutants, without the extra bench that holds the clock gates open. They
reached 99.9% of lines and 98.9% of branches, and caught 30 of 30 drawn
mutants and 20 of 20 in control logic. The record check found all 16 of its
items within their bounds of runs/signoff.csv, which run 10 wrote. The
targets table of the README and the figures of run 10 therefore stand for
the release.

The Liberty views of the release were compared with the flat timing of the
routed block at one port of each interface by ``make timing_evidence``, and
the integration notes, section 7.1, give the comparison.

The commit that records this run is 88eaec5. The release is checked out
with ``git checkout 5cc81a1`` (or ``git worktree add ../alnasl_dse-1.0
5cc81a1``), and ``make signoff`` there rebuilds and signs it off as run 10
did.

3. Not covered
==============

The release bars judge what the sign-off command judges. The items that the
README lists as open stay open in release 1.0.
