.. ==========================================================================
.. 32_signoff_mended.rst   Whole sign-off of the mended RTL
.. ==========================================================================

=============================================
Run 32: Whole Sign-off of the Mended RTL
=============================================

1. Purpose
==========

A whole ``make signoff_record`` of commit af86dc5 from a clean clone, with
an empty build folder and an empty HOME, on cores 0 to 11 at seven threads.
That commit has the four RTL mends with the 72-entry pixel queue (runs 28
to 30), the layout of run 30 with its views, the reset trials at the 10 ns
ring clock (run 29), the four new extra bench runs and the comb packet
bound of 37,055 cycles. The build reproduced run 30's DEF, netlist and
views byte for byte. The project's own checks then ran on the same build
(``make checks``, core 12).

A first whole run of commit 7d7b251, from 23:02 to 23:45 UTC, was stopped once run 31 showed that the comb packet bound of
tb/comb_timing.sv failed the intact RTL; the bound counts from a camera
line start, which the deeper pixel queue had moved by 160 cycles. That run
had also been started in a clone without the locked limits beside it, so
its lock check was not applicable.

2. Result
=========

The sign-off started at 23:52 UTC after 6 minutes of build and ended at
03:31, 3 hours 39 minutes, 3 hours 45 minutes for the whole ``make``. Faults
began 59 minutes in, and ``root_gates_open`` ran from 01:04 to 03:31, 2 hours
27 minutes, while the function checks of section 4 shared the machine.
The run renewed runs/signoff.csv.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 183 s
   PASS  crossings    11 of 11 items passed, 247 s
   PASS  parasitics   3 of 3 items passed, 254 s
   PASS  electrical   13 of 13 items passed, 255 s
   PASS  corners      11 of 11 items passed, 263 s
   PASS  slack        45 of 45 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 424 s
   PASS  exceptions   3 of 3 items passed, 906 s
   PASS  constrained  19 of 19 items passed, 907 s
   PASS  clocks       16 of 16 items passed, 907 s
   PASS  sdc          24 of 24 items passed, 908 s
   PASS  equiv        6 of 6 items passed, 910 s
   PASS  routing      6 of 6 items passed, 1766 s
   PASS  macros       27 of 27 items passed, 1856 s
   PASS  coverage     3 of 3 items passed, 1938 s
   PASS  rtl          6 of 6 items passed, 1966 s
   PASS  bench        19 of 19 items passed, 2185 s
   PASS  drc          3 of 3 items passed, 2867 s
   PASS  power        6 of 6 items passed, 3014 s
   PASS  ir           2 of 2 items passed, 3212 s
   PASS  gatesim      24 of 24 items passed, 3420 s
   PASS  mutants      2 of 2 items passed, 3562 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 9566 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alnasl_dse: 30 passed; not applicable: frozen, antenna, levels, record

.. table:: Figures of run 32 against run 24 (release 2.0)

   ==================================  ==================  ==================
   Figure                              Run 24              Run 32
   ==================================  ==================  ==================
   verdict                             PASS                PASS
   ``line_cycles`` (workload)          32,000              32,000
   setup, func, SS                     +65.2 ps            +72.0 ps
   setup, shift, SS                    +3.777 ns           +3.819 ns
   hold, func, FF                      +10.6 ps            +7.2 ps
   hold, worst (FF)                    +6.2 ps (shift)     +7.2 ps (both)
   hold, func, SS                      not given           +45.4 ps
   IR drop, worst rail                 2.52% (VSS)         2.53% (VDD)
   power on the workload, TT           54.3 mW             54.4 mW (estimate)
   coverage, own bench alone           99.9%, 98.9%        99.7%, 98.2%
   mutants, own bench alone            29/30, 19/20        29/30, 19/20
   mutants, all benches                30/30, 19/20        30/30, 19/20
   faults caught                       10 of 10            10 of 10
   ==================================  ==================  ==================

The worst setup path at SS runs from a high product register into the sum
register of MAC column 0 of tree 1 in the encoder. The worst hold path, at
FF in both modes, runs from a lane register of the register bank into the
write data pin 23 of flat-field table 0 (+7.2 ps), the same kind of path as
release 2.0's worst functional hold. Mutant 91 (the reset of the encoder's
copy pipeline) survives the benches again; the encoder unit test catches
it.

3. Own checks
=============

``make checks`` on the build of this run took 14 min 42 s on one core and
passed every check.

::

   scan_shift: PASS 16 chains, 1263 shifts
   reset_x: PASS no control output unknown from 50.000 to 6300.000 ns
   utilization: PASS 54.88% in a 1.500 outline
   clock_tree: core_clk 13099 flops  21 SRAM pins  insertion  336.1 ps (midway  329.4 ps)  skew  19.5 ps  mean  296.5 ps
   clock_tree: PASS insertion, skew and schedule within their limits
   hold_buffers: PASS 4.68% under 10%
   slvt_share: PASS SLVT is 2.47% of the cells
   idle_power: idle     standard cells    1.381 mW, SRAMs    4.107 mW, from build/checks/power/idle.pins.saif
   idle_power: workload standard cells   24.453 mW, SRAMs   50.034 mW, from build/checks/power/workload.pins.saif
   idle_power: PASS idle standard-cell power is 5.6% of full load

``make timing_evidence`` on the same layout and the sign-off's parasitics
put every arc of the views within 0.6 ps of the flat timing, with at most
0.3 ps of setup optimism (SS, ``desc_tdata[0]``), and found the five worst
endpoints of the sign-off within 0.1 ps in its own sessions.

4. Later commits
================

The commits after af86dc5 change the reset trials (run 33), the unit
tests, own checks, records and documents. ``signoff run
signoff/alnasl_dse.toml --only lock,design,bench,coverage,mutants`` on
commit e1ba956, whose bench includes run 33's read-back trials, gave:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        19 of 19 items passed, 1540 s
   PASS  coverage     3 of 3 items passed, 2775 s
   PASS  mutants      2 of 2 items passed, 4827 s

Coverage by the design's own bench alone was 99.7% of lines and 98.2% of
branches, and the mutants were caught as in section 2 (96.7% and 95.0% by
the own bench alone, survivor 91). The run had cores 13 and 14.

5. Not covered
==============

The release run (``--release``) was not made. The bench's Verilator time,
97 s for the twelve runs, is over the advised 40 s.
