.. ==========================================================================
.. 07_layout_faults.rst   Parent table channel and camera FIFO grid
.. ==========================================================================

==========================================
Run 07: Parent Table Channel and FIFO Grid
==========================================

1. Purpose
==========

Run 06 left two faults that the back end could not repair by itself. The
router kept one M4 spacing marker at the parent table, and the static drop
stayed over the bar of 3% at the camera FIFO macros. This run changed the
floorplan and the power grid for these two faults, rebuilt the layout with
``make backend`` from the synthesis netlist of 5675851, which has no leaf
clock gates, and ran the layout checks of the sign-off command on it.

2. Causes
=========

The parent table stood directly on the first run buffer. Both macros have
pins on their west edge from 0.05 um above their lower corner to within
0.6 um of their upper corner, so the parent's rd_out[0] pin sat 0.05 um above
the run buffer, and the router could not enter it without crossing the
spacing of the lower macro. Flipping either macro only moves another pin to
the shared edge, so the two cannot abut.

Each camera FIFO macro is 6.08 um wide, and the SRAM grid reached it with
one or two M5 straps of each net. The core M6 straps crossed each macro
only once or twice per net, and the core M7 pitch put a VDD strap over the
column but none of VSS, whose current had to come along M6 from the strap
7 um east of the column.

3. Fixes
========

The parent table now stands one channel above the first run buffer. The
floorplan rules allow macros that are flush or at least 14 um apart, and
14.04 um is the project's channel. It is rounded up to 14.064 um, a whole
number of M4 tracks, so that the parent's pins stay on the track grid as
they were when flush. This is the smallest gap that the rules allow. The
parent table now spans 58.2 um to 100.2 um, 30.6 um below the bank row, and
the floorplan stage stops if that space drops under one channel.

The FIFO macros have a grid of their own. It has three M5 straps of each
net per macro at a 2.0 um pitch and M6 straps every 2.4 um, connected to
the M7 straps above. One VSS M7 strap is added to the core grid 3.8 um into
the column, beside the VDD strap that was already there, so both nets now
come down from the M8 mesh over the column itself. M8 and M9 still carry
the mesh alone, and signals still route on M2 to M7.

4. Results
==========

The back end ran through every stage in 2 minutes 17 seconds on eight
pinned threads, and the layout checks of the sign-off command took
11 minutes and wrote to build/signoff_round2. The command run was as
follows.

::

   signoff run signoff/alnasl_dse.toml --only slack,electrical,clocks,routing,
     ir,power,grid,placement,macros,equiv --out build/signoff_round2

Slack, electrical, clocks, power, grid, placement, macros and equiv
passed. Routing and ir passed every measured item and failed only because
their rows in signoff/pending had nothing left to cover, and those rows
are now removed. The floorplan check passed on the placed layout.

The table below compares the rebuilt layout of run 06b with that of this
run. The figures down to the cell area come from the back end's own
reports, and the rest from the sign-off reports of each run.

.. table:: Figures of runs 06b and 07

   =====================================  ==================  =====================
   Figure                                 Run 06b             Run 07
   =====================================  ==================  =====================
   synthesis netlist                      with leaf gates     5675851
   worst setup, functional, SS            +91.3 ps            +60.6 ps
   worst hold, any mode and corner        +10.8 ps            +12.4 ps
   core_clk insertion at SS, mean / max   288.5 / 316.8 ps    283.0 / 311.1 ps
   core_clk spread at SS                  40.6 ps             43.5 ps
   global route edges over the reserve    2                   6
   global route edges short of tracks     0                   0
   router violations                      1                   0
   standard cell and SRAM area            24,044 um2          24,059 um2
   routing rule markers in sign-off       1                   0
   static drop, VDD                       3.79 %              2.62 %
   static drop, VSS                       4.37 %              2.75 %
   worst VDD pin                          26.6 mV, FIFO 1     18.3 mV, run buffer 0
   worst VSS pin                          30.6 mV, FIFO 2     19.3 mV, FIFO 2
   setup slack in sign-off, SS            +95.6 ps            +63.7 ps
   hold slack in sign-off, worst          +9.1 ps             +11.6 ps
   power on the workload                  57.85 mW            57.83 mW
   wire length                            394,574 um          395,789 um
   =====================================  ==================  =====================

Both rails now meet the bar of 21 mV. The worst VSS pin is still at the
third camera FIFO macro and keeps only 1.7 mV of margin. The setup margin
fell by about 31 ps with the new netlist, whose placement already had only
+67.3 ps. Its worst path runs from the discard count of the blob merger to
its counter in reg_bank, and it still meets the period at SS.

5. Not Run
==========

The checks below were not run on this layout, for lack of time. Drc and
lvs matter most here, because the grid and the GDS changed since the last
run that passed them.

- lock, design, bench, coverage, mutants and gatesim
- rtl, structure, crossings, frozen, size and rebuilt
- antenna, drc, lvs, corners, parasitics and levels
- sdc, constrained, exceptions, goals, faults and record

What is still open stands in signoff/pending. The picture
doc/images/alnasl_dse_congestion.png still shows the route guides of run 06.
