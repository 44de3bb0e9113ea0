.. ==========================================================================
.. 03_rtl_placement.rst   Synthesis and placement of the block RTL
.. ==========================================================================

==================================
Run 03: Synthesis and Placement
==================================

1. Purpose
==========

This run took the RTL at commit 656a905 through synthesis, the floorplan, the
pin plan, the grid, the scan swap, global placement, stitching and detailed
placement, with the flow at the same commit. It is the first placement of the
real block and sets the reference for the clock tree stage. Timing is at the
slow corner with ideal clocks and placement parasitics.

2. Synthesis
============

The netlist holds the cells listed below. SRAM figures rest on the kit's
typical-only views.

.. table:: Cells after synthesis and after placement

   ====================  ============  ============  ============  ============
   Group                 Synthesis     Area (um2)    Placement     Area (um2)
   ====================  ============  ============  ============  ============
   logic                 15,706        2,047.5       15,722        2,050.9
   flops                 11,270        3,288.3       11,270        4,108.4
   clock gates           293           76.9          293           76.9
   buffers, inverters    7,549         331.9         9,608         505.3
   ties                  2             0.1           304           13.3
   taps and end caps     0             0.0           7,376         215.1
   standard cells        34,820        5,744.6       37,197        6,754.8
   SRAMs                 21            15,706.2      21            15,706.2
   ====================  ============  ============  ============  ============

SLVT cells are 0.8% of the standard cells after synthesis and 4.7% after
placement, LVT 4.2% and 9.1%. The flop area grows by 820.1 um2 when the 11,250
flops with a scan twin become SDFH flops. The 20 flops left plain are the two
asynchronous stages of the ten reset synchronizers.

3. Floorplan and Placement
==========================

The core was sized from the synthesized area at 252.72 x 168.48 um, which is
tall enough to hang the FIFO column over the flat-field tables, so those take
the south-west corner. The south edge keeps 33.77 um beyond its least channels,
of which half widens the MAC channel beside the weight pins.

.. table:: Layout figures

   =================================  =======================
   Figure                             Value
   =================================  =======================
   die                                257.04 x 172.80 um
   core                               252.72 x 168.48 um
   utilization at placement           53.3%
   global placement overflow          0.099
   routing estimate, top 1% of bins   0.984 of the target
   scan chains                        16, 100 to 822 flops
   scan enable tree                   2 levels, 11,543 loads
   =================================  =======================

4. Timing
=========

Every clock meets setup at placement, so the target of -50 ps on core_clk is
met with 151 ps to spare. The worst slack of each clock is given below.

.. table:: Worst slack by clock at placement

   ==========  ============  ==========
   Clock       Setup (ps)    TNS (ps)
   ==========  ============  ==========
   core_clk    101.4         0.0
   px_clk      3,905.8       0.0
   fab_clk     288.9         0.0
   ring_clk    4,840.1       0.0
   ==========  ============  ==========

The closest core_clk paths and the RTL that they come from are listed below.

.. table:: Closest core_clk paths

   ======  =========================================  ==============================================
   Slack   Path                                       RTL
   ======  =========================================  ==============================================
   101.4   u_reg_bank.restart_toggle to               rtl/row_buffer.sv lines 95, 126 and 143, the
           u_row_buffer.next_number[15]               restart compare, the line number select and
                                                      its 16-bit increment in one cycle
   111.8   u_blob_merger.index[2] to                  rtl/blob_merger.sv, the state decode of the
           u_blob_merger.state[0]                     line-end passes
   192.6   an SRAM read to u_blob_merger.state[2]     rtl/blob_merger.sv, a table read decoded into
                                                      the next state
   290.5   u_parent read to u_blobs enable            the label merge step, parent read, label compare
                                                      and select into the blob table
   ======  =========================================  ==============================================

No RTL change is needed for this stage. The first path would gain most from
taking the increment of next_number from a registered copy of the restart
compare, since the toggle drives eight loads through a buffer before the
16-bit carry chain starts.

Hold is not repaired before the clock tree. The only misses are the camera
data inputs into their port registers, at -8.4 ps, because their minimum
input delay is 0 and the clock is ideal. The clock tree stage must repair
them after the port delays follow the tree.

5. Checks
=========

The stitched database passed the constraint, SRAM and supply checks of the
flow. The floorplan check passed every item on the placed DEF, and the early
sign-off passed lock, placement, exceptions, constrained and sdc, with
SIGNOFF PARTIAL as its best verdict. Nothing was routed, so no DRC count
exists yet. Equivalence is recorded in run 04.
