.. ==========================================================================
.. 06_first_signoff.rst   First whole sign-off of the routed block
.. ==========================================================================

==============================
Run 06: First Whole Sign-off
==============================

1. Purpose
==========

This run took the block from the placement to GDS with the back end of
commit 435c863 and ran the whole sign-off on it with ``make signoff``, which
writes to build/signoff_full. The placement was that of RTL 656a905, made
before the ring node change of 45e8940 reached the synthesis netlist. The
layout was then rebuilt from that netlist (run 06b) and the checks that the
stale placement could not pass were run again.

2. Layout
=========

The figures of the routed layout are given below. Timing is the finish
stage's own, on extracted wires.

.. table:: Layout figures of runs 06 and 06b

   =====================================  ==================  ==================
   Figure                                 Run 06              Run 06b
   =====================================  ==================  ==================
   RTL of the placement                   656a905             45e8940
   worst setup, functional, SS            +72.9 ps            +91.3 ps
   worst hold, any mode and corner        +7.4 ps             +10.8 ps
   core_clk insertion at SS, mean / max   303.5 / 334.3 ps    288.5 / 316.8 ps
   core_clk spread at SS                  69.3 ps             40.6 ps
   global route edges over the reserve    9                   2
   global route edges short of tracks     0                   0
   router violations                      1                   1
   standard cell and SRAM area            23,415 um2          24,044 um2
   =====================================  ==================  ==================

Global routing keeps a quarter of each layer's tracks in reserve. The edges
counted above go into that reserve by one track each, at the pin edges of
the flat-field tables near the south edge, and no edge lacks real tracks, so
detailed routing was started. The picture doc/images/alnasl_dse_congestion.png
shows the demand of the route guides, which peaks at the same table edges.

3. Sign-off
===========

The whole run took 87 minutes on a machine shared with other jobs and ended
as follows.

::

   SIGNOFF FAIL alnasl_dse (not signed off): 22 passed; failed: mutants,
   gatesim, equiv, rtl, routing, ir, record; not applicable: frozen, antenna,
   rebuilt, levels, faults

Its main figures are listed below, from build/signoff_full/report.json.

.. table:: Figures of the whole sign-off of run 06

   ===================================  ===========
   Figure                               Value
   ===================================  ===========
   setup slack, functional, SS          +79.4 ps
   hold slack, shift, FF                +8.3 ps
   mean core_clk arrival, SS            306.5 ps
   clock skew                           56.5 ps
   port skew                            25.5 ps
   clock slew                           30.6 ps
   power on the workload                54.8 mW
   cell area, taps left out             7,493.8 um2
   wire length                          367,465 um
   ===================================  ===========

The checks below failed. Every other check passed or had nothing to judge,
among them slack and electrical in both modes at SS, TT and FF, clocks,
crossings, lvs, drc, power and placement.

.. table:: Failures of the whole sign-off of run 06

   ===========  ==========================================  ==========================================
   Check        Report line                                 Cause
   ===========  ==========================================  ==========================================
   equiv        76 of 11273 registers' next states differ   the layout is of RTL 656a905 and the
                from the synthesised netlist                synthesis netlist of 45e8940
   rtl          19 of 11272 registers' next states differ   the same
                from the RTL
   routing      rules/Metal_Spacing/M4: 1, _12351_ and      the parent table stands on the first run
                u_blob_merger.u_runs_0.u_macro              buffer with no gap, and its rd_out[0] pin
                                                            at the shared corner is entered too near
                                                            the lower macro
   ir           drop/VDD 7.31 %, drop/VSS 7.81 % (at        each bump was one point on its strap
                most 3), at the camera FIFO macros
   gatesim      ring_reset fails with 61 errors and resets  the final netlist is of RTL 656a905 and
                has no verdict after 20 minutes on the      the bench of 45e8940, whose ring node
                final netlist                               frames packets otherwise
   mutants      the bench test backpressure, seed 3,        the bench on the RTL as the mutant run
                fails with no mutant on                     reads it, not the layout
   record       runs/signoff.csv has no row                 no whole run has been recorded
   ===========  ==========================================  ==========================================

The static drop read 17.3 mV at the median VDD pin and 25.6 mV at the median
VSS pin, so the whole die, not only the FIFO corner, was over the bar of
21 mV. One point a bump crowds the current into the strap at that point, so
each bump is now taken as a pad of 16 um over its strap, with nine points
2 um apart along the strap under it.

4. Rebuild
==========

Run 06b rebuilt the layout from the synthesis netlist of 45e8940 with
``make backend`` and ran slack, electrical, equiv, routing, power, ir and
clocks on it, with the bumps taken as pads. Equiv, slack, electrical, power
and clocks passed, and routing kept its one marker at the same corner. The
drop fell to 3.79 % on VDD and 4.37 % on VSS, with the median pin at 1.0 %
and 0.7 %. Only pins of the camera FIFO macros on the west edge stay over
the bar of 21 mV, one on VDD and 27 on VSS. The grid reaches each of these
6.08 um wide macros with one or two M5 straps, so the remaining drop lies in
the macro grid and not in the mesh or the bumps. Rtl and gatesim were not rerun, because
rtl alone took 25 minutes in the whole run. What is still open stands in
signoff/pending.
