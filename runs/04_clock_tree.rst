.. ==========================================================================
.. 04_clock_tree.rst   First clock trees and the SRAM clock pins
.. ==========================================================================

=================================
Run 04: Clock Trees and SRAM Pins
=================================

1. Purpose
==========

This run built the first clock trees on the placement of run 03, with the
flow of commit dca33a8 and its settings. The core mux stands at the south
port with the root buffer above it, and the three root gates stand 4.32 um
apart at the die centre. The tree cells are LVT buffers from BUFx4 to BUFx12,
clock wires are estimated on M5, and skew is bounded at 60 ps. The run
settled how the 25 SRAM clock pins join the trees.

2. Findings
===========

The tree builder put SRAMs on a macro tree of their own, so their pins were
taken off before the tree was built and joined to the register tree after
it. Two ways of joining them failed before the third held, as the following
table shows. Arrivals are late arrivals at the slow corner on placement
estimates.

.. table:: SRAM clock hook-up tried in this run

   ====================================  ==============  ===========================================
   Hook-up                               Worst arrival   Cause
   ====================================  ==============  ===========================================
   leaf net of the nearest flop that     651.0 ps        flops on the branch net itself lie up to
   sat on the branch net                                 113 um from the row buffer banks, and one
                                                         leaf took six SRAM pins
   nearest leaf net of the branch        517.2 ps        leaf 9 took four bank pins, whose wire
                                                         added 221.1 ps to bank 7
   own buffer beside each SRAM, fed      387.3 ps        none: the SRAMs arrive with their flops
   from the net above the nearest leaf
   ====================================  ==============  ===========================================

With the first two, the SRAM pins also slowed the flops on the shared leaves
by up to 80 ps, and the worst hold slack before repair was -288.1 ps. With a
buffer of its own, each SRAM arrives within the spread of the flops.

No SRAM read path binds. The worst read slack is 225.9 ps, at the parent
table, against a write slack of 151.8 ps, so the schedule step planned no
offset and the schedule file states that no SRAM needed an early clock.

3. Results
==========

The tree of the third hook-up is given below, from build/cts/clock_arrivals.rpt.
Arrivals lie midway between early and late, clock gates are left out and the
SRAM clock pins count among the registers.

.. table:: Clock trees after repair at placement

   ==========  ===========  ===========  ===========  ===========
   Clock       Registers    Mean (SS)    Max (SS)     Spread (SS)
   ==========  ===========  ===========  ===========  ===========
   core_clk    10,714       302.9 ps     337.9 ps     70.4 ps
   px_clk      308          168.1 ps     170.7 ps     6.4 ps
   fab_clk     165          126.5 ps     135.9 ps     10.8 ps
   ring_clk    104          165.1 ps     167.3 ps     3.0 ps
   ==========  ===========  ===========  ===========  ===========

The core_clk insertion stays under the limit of 350 ps at SS and the spread
under 80 ps. The tree took 653 buffers for core_clk and 498 trunk and branch
nets carry the double-width rule. Repair then ran on both modes at both
corners (run 05) with a hold margin of 15 ps. It left a worst setup slack of
+76.2 ps and a worst hold slack of +15.0 ps, with 4,605 hold buffers, most of
them on SRAM inputs, which need 50 ps of hold, and on scan data pins.
