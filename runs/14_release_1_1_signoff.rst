.. ==========================================================================
.. 14_release_1_1_signoff.rst   Whole sign-off of release 1.1
.. ==========================================================================

=========================================
Run 14: Whole Sign-off of Release 1.1
=========================================

1. Purpose
==========

The whole ``make signoff_record`` of release 1.1 after the fix of run 13,
from a clean clone of commit 685623d with an empty build folder, on cores 0
to 14 at eight threads. It rebuilt the 1.0 layout from the frozen RTL and
scripts, ran the hold ECO of run 12 on its database, wrote the views from
the ECO layout and ran the ECO's sign-off configuration
(signoff/alnasl_dse_eco.toml), which renewed runs/signoff.csv.

2. Result
=========

The run took 108 minutes and ended as follows.

::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        45 of 45 items passed, 228 s
   PASS  frozen       6 of 6 items passed, 261 s
   PASS  lvs          7 of 7 items passed, 375 s
   PASS  coverage     3 of 3 items passed, 1055 s
   PASS  bench        19 of 19 items passed, 1427 s
   PASS  drc          3 of 3 items passed, 2610 s
   PASS  ir           2 of 2 items passed, 2637 s
   PASS  mutants      2 of 2 items passed, 2964 s
   PASS  gatesim      24 of 24 items passed, 3139 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       9 of 9 items passed, 3080 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alnasl_dse_eco: 31 passed; not applicable: antenna, levels, record

The clean build's ECO DEF and netlist equal byte for byte those of the
working build that run 12 judged, and the views that it wrote equal the
committed ones (rebuilt check). The figures that the README
and the integration notes take from this run are listed below.

.. table:: Figures of run 14

   ==================================  ==================
   Figure                              Value
   ==================================  ==================
   setup, func, SS                     +101.6 ps
   setup, shift, SS                    +3.835 ns
   hold, worst (FF)                    +12.3 ps
   power on the workload, TT           55.7 mW (estimate)
   static IR drop                      2.63% (18.4 mV)
   standard-cell area                  8,127.9 um2
   wire length                         403,426 um
   cells after synthesis               44,773
   ==================================  ==================

The bench ran its twelve runs and the two extra runs on the RTL. The own
bench alone reached 99.9% of lines and 98.9% of branches, and the default
mutant draw was caught in full (30 of 30, 20 of 20) by the own bench
alone. All nine planted faults were caught, among them the four that
damage the ECO layout's files.

The project's own checks ran in the clean clone of run 13 (commit feeab1e),
on the same ECO layout, and passed: scan shift through 16 chains,
four-state reset, utilization 53.70%, insertion 342.7 ps (late 368.9 ps)
and skew 38.9 ps for ``core_clk``, hold buffers 4.14%, SLVT 3.53% with no
flop or clock cell in SLVT, and idle power 6.5% of full load (1.261 of
19.520 mW) on the sign-off's parasitics.

3. Not covered
==============

The release run (``make release``) of release 1.1 was not made after this
run. The reset trials of ``reset_rules`` run on the RTL only (run 13). The
items that the README lists as open stay open.
