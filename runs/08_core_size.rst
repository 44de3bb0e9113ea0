.. ==========================================================================
.. 08_core_size.rst   Core sized for the routed cells
.. ==========================================================================

===================================
Run 08: Core Sized for Routed Cells
===================================

1. Purpose
==========

Run 07 met every layout check that it ran, but the routed block filled
55.1% of its core against the specification's 54%. The floorplan sized the
core from the synthesized cells with an allowance of 7%, which covered the
taps and the placement buffers of run 01 but not the clock tree and the
hold repair that the routed block carries. This run raised the allowance
and rebuilt the layout from the synthesis netlist of 5675851, with the flow
of commit 26d1152.

2. Cause and fix
================

The first rebuild at an allowance of 14% gave a core of 259.20 x 172.80 um
and 53.8%, but the router left four spacing markers on M1 to M4 between the
two run buffers. The buffers stand back to back, and each position was
rounded to the nanometre on its own, so they came to lie 1 nm apart. The
column edge is now rounded before the macro widths are added, and the
second rebuild routed with no marker.

3. Results
==========

The layout checks of the sign-off command ran on the second rebuild
(build/signoff_round3) and all passed. The figures before and after are
given below.

.. table:: Runs 07 and 08

   ==============================  ==============  ==============
   Figure                          Run 07          Run 08
   ==============================  ==============  ==============
   core                            255.96 x        259.20 x
                                   170.64 um       172.80 um
   utilization (sign-off)          55.08%          53.76%
   worst setup, func, SS           +63.7 ps        +67.7 ps
   worst hold, any mode, FF        +11.6 ps        +3.8 ps
   mean core_clk arrival, SS       288.0 ps        284.9 ps
   clock skew                      48.4 ps         46.2 ps
   static drop, worst rail         2.75%           2.68%
   router violations               0               0
   power on the workload           57.8 mW         57.9 mW
   ==============================  ==============  ==============

The run ended as follows.

::

   SIGNOFF PARTIAL alnasl_dse (not signed off): 19 passed; not applicable:
   antenna; not run: lock, design, bench, coverage, mutants, gatesim, size,
   rtl, frozen, rebuilt, levels, goals, faults, record

Slack, electrical, clocks, routing, drc, lvs, ir, power, grid, placement,
macros, equiv, structure, crossings, sdc, constrained, exceptions, corners
and parasitics passed. The project's checks on this layout gave 53.76% utilization in a 1.500
outline, an SLVT share of 2.60%, a hold-buffer share of 4.90% at SS and FF,
a core_clk insertion of 318.8 ps with 39.8 ps of skew and no scheduled
offset, and an idle power of 16.1% of full load, which misses the 15%
target.

4. Later checks
===============

The rtl check then ran alone on this layout (build/signoff_rtl) and passed,
matching the final netlist to the RTL with scan_en held at 0. Gate
simulation then ran alone (build/signoff_gatesim, 1,162 s) and passed every
bench run on the synthesized and the final netlist from three random starts
and from all ones. The faults check (build/signoff_faults, 451 s) caught
six of its seven planted faults and left the idle-power fault open, since
the clean layout misses that target as well. The goals and record checks
were not run on this layout, and the last whole sign-off is run 06.
