.. ==========================================================================
.. integration.rst   Notes for chip integration of Alnasl-DSE
.. ==========================================================================

=================================
Alnasl-DSE Integration Notes
=================================

1. Placement in the chip
========================

``alnasl_dse`` is one flat hard block with signal pins on M4 and M5 along its
edges and its power mesh on M8 and M9. The cameras enter on the west edge
with camera 0 southmost, the descriptor stream leaves on the east edge, the
register ring sits near the middle of the north edge, and ``core_clk``,
``core_rst_n`` and the test ports are on the south edge. Nothing above M9 is
used.

2. Clocks
=========

``core_clk`` comes from the chip PLL at 1.0 GHz. The chip clock tree budgets
350 ps of insertion delay inside the block at the SS corner, which the
block's own tree must meet. ``px_clk``, ``fab_clk`` and ``ring_clk`` are
asynchronous to ``core_clk`` and to each other, and every crossing is
synchronized inside the block. ``scan_clk`` clocks every domain while
``test_mode`` is high, in shift and in capture (interface specification,
section 8).

3. Interfaces
=============

3.1 Cameras
-----------

The specification gives the camera interface an input delay of 3.6 ns. The
block assumes the same 3.6 ns outside the block for ``camN_ready``, because
the camera receivers register it. The cameras are read one after another, so
each camera can be held off for up to 1,920 of its 2,048 pixels. Every camera
receiver must therefore buffer one full line. All four cameras must start
their lines within one line time of each other, since the line tags that
align them count modulo 8 and compare within a window of three lines.

3.2 Descriptor stream
---------------------

The port is AXI4-Stream with registered ``desc_tdata``, ``desc_tvalid`` and
``desc_tlast``. ``desc_tready`` reaches the port register's load enable and
the queue pop through buffers only, so the fabric switch across one channel
must deliver it within the 625 ps input budget. A sink may wait for
``desc_tvalid`` before raising ``desc_tready``.

3.3 Register ring
-----------------

The block is node 0x01 of the ring. The ring master must keep one request
outstanding at a time and leave at least one idle cycle between packets.

4. Resets
=========

Each of the four resets must be held low for at least 50 ns with all clocks
running. Resets may be asserted in any order and alone. After a core reset
the pipeline is disabled, and software must set the seams, thresholds and
``ENABLE`` again. Tables keep their contents through every reset, but their
contents are undefined after power-up and must be loaded before ``ENABLE`` is
set.

5. Power
========

The SRAM power assumed in the static IR analysis is listed below. The figures
are the specification's and are not derived from a characterized view.

.. table:: SRAM power for IR

   ===================  =====  ==============
   Macro                Count  Power each
   ===================  =====  ==============
   fakeram_256x128      5      2.0 mW
   fakeram_256x64       8      2.0 mW
   fakeram7_256x34      2      2.0 mW
   fakeram7_256x32      1      2.0 mW
   fakeram7_64x256      1      1.5 mW
   fakeregfile_32x46    4      0.5 mW
   ===================  =====  ==============

The block is fed from VDD and VSS bumps 50 um apart on each rail, taken as
source points on the M9 straps. The static drop limit is 3% of the supply
for each rail within the block.

6. Hand-off views
=================

``make views`` writes the views listed below from the routed layout, and the
sign-off command checks that the committed copies in views/ equal the ones
that it rebuilds.

.. table:: Hand-off views

   ==============================  ==============================================
   View                            Source
   ==============================  ==============================================
   GDS                             build/final/final.gds, with the kit's cells
   LEF abstract                    views/alnasl_dse.lef
   Liberty at SS, TT and FF        views/alnasl_dse_slow.lib, _typical, _fast
   netlist                         build/views/alnasl_dse.v (not committed)
   parasitics                      build/views/alnasl_dse.spef (not committed)
   constraints with the schedule   views/alnasl_dse.sdc
   ==============================  ==============================================

Each Liberty view is written in a tool session that loads only its own
corner, since a session with several corners gives the fast view the slow
corner's clock-to-output delays and so hides hold misses at the chip level.
The views are written from the functional constraints without the driving
cell, because a driving cell on the clock ports would count into every arc.
The Liberty views cover the four functional clocks. Scan shift is not
modelled in them.

