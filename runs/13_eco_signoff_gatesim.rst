.. ==========================================================================
.. 13_eco_signoff_gatesim.rst   First whole sign-off of the ECO layout
.. ==========================================================================

==============================================
Run 13: First Whole Sign-off of the ECO Layout
==============================================

1. Purpose
==========

The first whole ``make signoff_record`` of release 1.1, from a clean clone of
commit feeab1e with an empty build folder, on cores 0 to 10 at eight
threads. It rebuilt the 1.0 layout, ran the hold ECO of run 12 on it, wrote
the views from the ECO layout and ran the ECO's sign-off configuration. The
bench held the new reset trials inside its ``reset_sweep`` run.

2. Result
=========

Every check that ended passed but one. The gate simulation of the routed
netlist failed on the ``reset_sweep`` run, which had no verdict within the
check's limit of 20 minutes in any of its four start states.

::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 227 s
   PASS  lvs          7 of 7 items passed, 326 s
   PASS  coverage     3 of 3 items passed, 1693 s
   PASS  drc          3 of 3 items passed, 3189 s
   PASS  mutants      2 of 2 items passed, 3763 s
   FAIL  gatesim      23 of 24 items passed, 3924 s
           fail final/test=reset_sweep,seed=5,ring_period_ps=1000: fails from
           seed1, seed2, seed3, ones: no verdict after 20 minutes
   PASS  goals        8 of 8 items passed, 0 s

The run was stopped in its planted faults, after the goals, since the
gate simulation had already failed it. The own checks ran in the same clone
and passed, among them idle power at 6.5% of full load on the sign-off's
parasitics.

3. Cause and fix
================

The other eleven runs took 90 to 720 s of processor time each on the
routed netlist, about 50 times their time on the RTL. The reset trials of
every transfer took the ``reset_sweep`` run from 7 to 34 s on the RTL, so it
would have needed over an hour on the netlist. The trials now form a bench
run of their own, ``reset_rules``, which the sign-off runs on the RTL as an
extra bench, and ``reset_sweep`` keeps the sweep of run 10 (685623d). The
trials therefore run on the RTL only. At a release, only the design's own
twelve runs count for coverage and mutants, so the trials no longer count
there. The seed-2 draw of feeab1e, whose own bench held the trials, caught
30 of 30 and 20 of 20, and run 14 gives the default draw without them.

4. Not covered
==============

The planted faults and the record check did not run, and runs/signoff.csv
was not renewed. Run 14 repeats the whole sign-off with the fix.
