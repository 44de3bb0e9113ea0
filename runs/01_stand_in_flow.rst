.. ==========================================================================
.. 01_stand_in_flow.rst   First pass of the layout stages on a stand-in
.. ==========================================================================

=================================
Run 01: Layout Stages on Stand-in
=================================

1. Purpose
==========

The layout stages were first run on a stand-in netlist, before the RTL top
elaborated. The stand-in had the real ports, the 21 SRAMs at their fixed
instance paths and 33,585 cells of pipelined logic (5,265.8 um2). It was kept
under build/ and never committed. The run settled how the flow sizes the core,
swaps flops and builds the scan enable tree.

2. Findings
===========

The first placement reached 55.6% utilization against the 54% target. The
core had been sized from the synthesized cells, the scan growth and the SRAMs
alone, and taps, end caps and placement buffers added 391.5 um2, or 6.8% of
the cell area. The floorplan now adds an allowance of 7% of the cell area,
and the second pass placed at 54%.

Four further faults were found and fixed in the stages.

.. table:: Faults found on the stand-in

   ====================================  ===============================================
   Fault                                 Fix
   ====================================  ===============================================
   swapping a flop for its scan twin     each flop is rebuilt under its own name with
   is refused for a differing pin count  its nets, and SE joins scan_en
   synthesis ties the test enable of     the swap stage connects every tied test enable
   the leaf clock gates low              to scan_en, 79 gates on the stand-in
   placement buffered scan_en with       scan_en is kept untouched in global placement,
   inverter pairs before stitching       and stitching removes any repeaters on it
   a two-macro back-to-back column       positions are kept on the 1 nm grid, and rows
   overlapped after snapping to sites    come in multiples of eight so that SRAM pins
                                         flush with the core edges land on M4 tracks
   ====================================  ===============================================

3. Results
==========

The figures of the second pass are given below. The timing is that of the
stand-in and says nothing of the RTL.

.. table:: Second pass on the stand-in

   ==========================  ====================
   Figure                      Value
   ==========================  ====================
   core                        243.00 x 162.00 um
   utilization at placement    54%
   worst setup slack           -7.6 ps
   total negative slack        -15.3 ps
   worst hold slack            18.3 ps
   scan chains                 16, 81 to 513 flops
   ==========================  ====================

Nothing was routed, so no overflow or DRC figure exists for this run.
