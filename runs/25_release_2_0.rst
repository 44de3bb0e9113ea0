.. ==========================================================================
.. 25_release_2_0.rst   Release run of release 2.0
.. ==========================================================================

==================================
Run 25: Release Run of Release 2.0
==================================

1. Purpose
==========

``make release`` (``signoff run signoff/alnasl_dse.toml --release``) on the
clean build of run 24, whose clone was fast-forwarded from commit 5abc7f0
to commit 765d798 first. The commits between them change records, documents,
CI, a comment of the Makefile, a comment of signoff/alnasl_dse.toml and the
project's own check of broken RTL copies (checks/bench_faults.py, run 21),
which the sign-off does not run; no design, bench, constraint, layout
script, view or sign-off setting. make rebuilt nothing. The run had an
empty HOME, cores 0 to 11 and seven threads. At a release only the design's
own twelve bench runs count for coverage and mutants, the record check
compares the figures with runs/signoff.csv, and nothing may be open.

2. Result
=========

The run took 3 hours 0 minutes (03:40 to 06:40 UTC) and ended as follows.
Faults began 54 minutes in, and ``root_gates_open`` ran from 04:44 to 06:40,
1 hour 56 minutes.

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 53 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  crossings    11 of 11 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  electrical   13 of 13 items passed, 237 s
   PASS  parasitics   3 of 3 items passed, 240 s
   PASS  corners      11 of 11 items passed, 247 s
   PASS  slack        45 of 45 items passed, 248 s
   PASS  lvs          7 of 7 items passed, 375 s
   PASS  coverage     3 of 3 items passed, 448 s
   PASS  constrained  19 of 19 items passed, 765 s
   PASS  clocks       16 of 16 items passed, 765 s
   PASS  exceptions   3 of 3 items passed, 765 s
   PASS  sdc          24 of 24 items passed, 766 s
   PASS  routing      6 of 6 items passed, 889 s
   PASS  macros       27 of 27 items passed, 889 s
   PASS  rtl          6 of 6 items passed, 1435 s
   PASS  power        6 of 6 items passed, 1959 s
   PASS  bench        19 of 19 items passed, 2266 s
   PASS  ir           2 of 2 items passed, 2337 s
   PASS  drc          3 of 3 items passed, 2533 s
   PASS  mutants      2 of 2 items passed, 3021 s
   PASS  gatesim      24 of 24 items passed, 3242 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 7585 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS alnasl_dse: 31 passed; not applicable: frozen, antenna, levels

The record check found all 16 of its items within their bounds of
runs/signoff.csv (written by run 18, renewed unchanged by run 24), so the
figures of those runs stand for the release. signoff/pending was empty.

.. table:: Figures of run 25 against runs 18 and 24

   ==================================  ==================  ==================  ==================
   Figure                              Run 18              Run 24              Run 25 (release)
   ==================================  ==================  ==================  ==================
   verdict                             FAIL (faults)       PASS                PASS, release bars
   faults caught                       8 of 9              10 of 10            10 of 10
   ``line_cycles`` (workload)          32,000              32,000              32,000
   setup, func, SS                     +65.2 ps            +65.2 ps            +65.2 ps
   setup, shift, SS                    +3.777 ns           +3.777 ns           +3.777 ns
   hold, func, FF                      +10.6 ps            +10.6 ps            +10.6 ps
   hold, worst (shift, FF)             +6.2 ps             +6.2 ps             +6.2 ps
   power on the workload, TT           54.3 mW             54.3 mW             54.3 mW (estimate)
   static IR drop                      2.52% (17.7 mV)     2.52% (17.7 mV)     2.52% (17.7 mV)
   standard-cell area                  9,759.8 um2         9,759.8 um2         9,759.8 um2
   utilization                         54.59%              54.59%              54.59%
   die area                            48,988.8 um2        48,988.8 um2        48,988.8 um2
   coverage, lines and branches        99.9%, 98.9% own    99.9%, 98.9% own    99.9%, 98.9% own
   mutants caught, all and control     30 of 30, 19 of 20  30 of 30, 19 of 20  29 of 30, 19 of 20
                                                                               (own bench only)
   bench, Verilator time               91 s                70 s                102 s
   ==================================  ==================  ==================  ==================

At the release the extra benches do not count, so survivor 17 (the parent
write buffer's full flag inverted), which the comb packet timing of the
extra bench catches, is not caught (29 of 30, bar 85%), and survivor 91
(the reset of the encoder's copy pipeline) survives as in every run (19 of
20, bar 70%). The bench took 102 s with the machine's other cores busy,
against 70 s in run 24. Power and IR drop rest on the SRAMs' typical views
and the configuration's macro power, so they are estimates.

3. Worst paths
==============

The worst path of each class, from the sign-off's timing reports of this
run, is the same as in runs 18 and 24:

::

   func  SS setup core_clk    65.2 ps  u_encoder.g_tree[1].u_tree.half_sums[0][0] -> u_encoder.g_tree[1].u_tree.sum[18]
   func  SS hold  core_clk    43.6 ps  u_blob_merger.state[0] -> u_blob_merger.u_record_merge.area_sum[7]
   func  FF setup fab_clk    440.1 ps  desc_tready -> u_desc_out.desc_tdata[7]
   func  FF hold  core_clk    10.6 ps  u_encoder.column_weights[2][2][5] -> u_encoder.g_tree[4].u_requantizer.shifted_bias[7]
   shift SS setup scan_clk  3776.6 ps  ring_in_valid -> u_ring_node.ring_out_data[7]
   shift FF hold  scan_clk     6.2 ps  scan_in[0] -> u_clock_reset.u_sync_px_core.pipe[0]

4. Planted faults
=================

All ten planted faults were caught, each by the message that the
configuration names. ``root_gates_open`` ended as in runs 20 and 24:

::

   idle_power: workload standard cells   27.137 mW, SRAMs   60.551 mW, from build/checks/power/workload.pins.saif
   idle_power: FAIL idle standard-cell power is 85.9% of full load, over 15%

5. Not covered
==============

- The project's own checks were not run again on this build; those of run
  24 on the same build stand (insertion 337.3 ps, idle power 5.4%).
- Mutant 91 survives the design's bench; the encoder unit test catches it.
- The bench's runs took 102 s, over the 40 s that the sign-off command
  advises.
