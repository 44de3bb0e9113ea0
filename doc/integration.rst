.. ==========================================================================
.. integration.rst   Notes for chip integration of Alnasl-DSE
.. ==========================================================================

=================================
Alnasl-DSE Integration Notes
=================================

``alnasl_dse`` is one flat hard block in ASAP7 with a 1.0 GHz core clock. It
takes four camera streams, writes defect descriptors to an AXI4-Stream port
and is programmed through the register ring. The figures below are those
of release 1.1 (commit 213fbcf, runs 14 and 15), unless a table says
otherwise. Main builds the 40-column grade of release 2.0, whose outline
(270.00 x 181.44 um), pin positions and timing differ. These notes take its
figures at that release, and until then its outline is in section 1.2 of the
specification and its sign-off figures in runs/.

1. Outline and pins
===================

The outline and the layers that the block uses are listed below.

.. table:: Outline

   ==============================  ===========================================
   Item                            Value
   ==============================  ===========================================
   die                             263.52 x 177.12 um (46,674.7 um2)
   core                            259.20 x 172.80 um, 2.16 um inside the die
   signal routing                  M1 to M7
   power mesh                      M8 and M9
   obstruction                     the whole outline on M1 to M9
   ==============================  ===========================================

The LEF abstract blocks every layer over the whole outline, so the chip
routes no wire across the block and reaches the pins at the edge only. Each
signal pin is a minimum-width stub at the die edge. The pins are grouped by
interface as listed below, with positions along the edge measured from the
south-west corner.

.. table:: Pins by edge and layer

   ==================================  ======  =====  ==============================
   Pins                                Edge    Layer  Position
   ==================================  ======  =====  ==============================
   camera 0, 37 pins                   west    M4     y = 109.5 to 122.9 um
   camera 1, 37 pins                   west    M4     y = 126.3 to 139.7 um
   ``px_clk``, ``px_rst_n``            west    M4     y = 141.2 to 141.6 um
   camera 2, 37 pins                   west    M4     y = 143.1 to 156.5 um
   camera 3, 37 pins                   west    M4     y = 159.9 to 173.3 um
   ``desc_tdata``, 128 pins            east    M4     y = 63.2 to 113.9 um
   descriptor control, 5 pins          east    M4     y = 87.8 to 89.3 um
   register ring, 20 pins              north   M5     x = 148.9 to 156.2 um
   ``scan_out``, 16 pins               south   M5     x = 105.9 to 111.7 um
   test control, 5 pins                south   M5     x = 112.5 to 114.4 um
   ``scan_in``, 16 pins                south   M5     x = 115.2 to 120.9 um
   ``VDD``                             top     M9     10 straps of 1.6 um, 25 um
                                                      apart from x = 20.9 um
   ``VSS``                             top     M9     10 straps of 1.6 um, 25 um
                                                      apart from x = 33.4 um
   ==================================  ======  =====  ==============================

A camera's pins are its 32 data bits, valid, sol, eol and ready. The
descriptor control pins are ``desc_tvalid``, ``desc_tready``,
``desc_tlast``, ``fab_clk`` and ``fab_rst_n``, and the ring's are its 8-bit
input and output with their valid bits, ``ring_clk`` and ``ring_rst_n``.
The test control pins are ``scan_clk``, ``test_mode``, ``scan_en``,
``core_clk`` and ``core_rst_n``.

2. Clocks
=========

The clocks enter as listed below. Each has a test clock mux at its root that
selects ``scan_clk`` while ``test_mode`` is high. The four functional clocks
are asynchronous to each other, and every crossing is synchronized inside the
block.

.. table:: Clocks

   ============  ==========  ======  ========================================
   Clock         Period      Port    Sinks
   ============  ==========  ======  ========================================
   ``core_clk``  1.000 ns    south   almost all flops, 21 macro clock pins
   ``px_clk``    8.000 ns    west    camera receivers, FIFO write sides
   ``fab_clk``   1.250 ns    east    descriptor FIFO read side, port register
   ``ring_clk``  10.000 ns   north   ring node
   ``scan_clk``  10.000 ns   south   every flop while ``test_mode`` is high
   ============  ==========  ======  ========================================

The chip clock tree budgets 350 ps of ``core_clk`` insertion delay inside the
block at the SS corner. The insertion delays achieved from each port are
listed below, as the minimum, mean and maximum arrival at the registers.

.. table:: Insertion delay from each clock port (ps)

   ============  ===========  =====================  ===========  =====================
   Clock         Sinks        SS min / mean / max    SS latest    FF min / mean / max
   ============  ===========  =====================  ===========  =====================
   ``core_clk``  10,693 regs  291.1 / 298.5 / 330.0  356.6        170.7 / 178.2 / 203.7
   ``core_clk``  21 macros    300.0 / 328.4 / 342.7  368.9        174.8 / 199.0 / 212.4
   ``px_clk``    308 regs     139.2 / 147.2 / 149.4  161.5        82.5 / 85.3 / 86.7
   ``px_clk``    4 macros     159.7 / 161.1 / 162.1  173.6        90.5 / 91.4 / 92.1
   ``fab_clk``   165 regs     144.9 / 147.1 / 147.7  161.1        82.0 / 83.1 / 86.2
   ``ring_clk``  105 regs     156.5 / 159.2 / 160.4  172.3        93.3 / 95.9 / 97.2
   ============  ===========  =====================  ===========  =====================

The arrivals are taken midway between the early and late times, so the 5%
derates cancel, and the latest column is the latest late arrival of any
sink. ``make timing_evidence`` writes these figures from the routed layout
and the sign-off's parasitics of the ECO layout (run 12). The 350 ps budget
counts the nominal arrival, which reaches 342.7 ps at the latest macro
clock pin, and the late arrival with the 5% derate reaches 368.9 ps.

2.1 Schedule
------------

No clock offset is planned, because no macro read path binds. The achieved
arrival at each SRAM clock pin is listed below against the mean arrival of
the flops on its branch.

.. table:: SRAM clock pins against the flops on their branch (ps)

   ===========================  ======  ==========  ==========  ==========  ==========
   Macros                       Branch  SS pin      SS offset   FF pin      FF offset
   ===========================  ======  ==========  ==========  ==========  ==========
   blob, parent, runs 0 and 1   blob    311 to 318  +11 to +19  185 to 192  +4 to +11
   weight table                 encode  300.0       +2.0        174.8       -1.6
   row buffer banks 0 to 7      encode  335 to 343  +37 to +45  205 to 212  +28 to +36
   camera FIFOs, read side      front   328 to 333  +27 to +32  197 to 202  +17 to +22
   flat-field tables 0 to 3     front   317 to 334  +16 to +33  186 to 203  +5 to +23
   camera FIFOs, write side     px_clk  160 to 162  +13 to +15  91 to 92    +5 to +7
   ===========================  ======  ==========  ==========  ==========  ==========

The flops' mean arrival is 299.5 ps on the blob branch, 298.0 ps on the
encode branch and 301.0 ps on the front branch at SS (181.4, 176.5 and
180.6 ps at FF), and 147.2 ps (85.3 ps) for ``px_clk``. Each macro clock
pin has a buffer of its own, fed from the net above the nearest leaf buffer
of its branch, and all but one arrive after their flops. That helps the macro read paths and costs
hold at the macro inputs. The slacks of the named paths of the
specification, listed below, left enough margin that no offset was planned.

.. table:: Named paths, mode func (ps)

   =================================  =========  ========  =========  ========
   Path                               SS setup   SS hold   FF setup   FF hold
   =================================  =========  ========  =========  ========
   parent table read to blob table    333.3      269.1     512.1      203.5
   parent table read to any register  171.7      266.3     461.5      203.5
   weight word to the MAC columns     160.9      112.1     553.7      44.0
   row buffer bank read               389.6      266.0     553.4      231.3
   window registers to MAC columns    388.0      130.2     704.0      51.6
   =================================  =========  ========  =========  ========

The label merge path ends at the blob table's enable, because the blob
table's address comes from the lookup label register. The flat-field
tables' clock pins arrive about 47 ps at FF after the table staging flops that
drive their write data, which left the 1.0 layout 3.6 ps of hold at FF
there. The hold ECO of release 1.1 (run 12) put delay buffers in front of
every endpoint that its extraction read under 16 ps, and the worst hold of
the block at FF is now +12.3 ps, at a flat-field table's address
(``u_ffc.u_table_1.u_macro/addr_in[1]``). The chip's flat timing may read a
few ps less hold inside the block than the block alone does, so the chip
should keep that margin in mind.

Hold buffers, those of the ECO included, take 4.14% of the standard-cell
area (``make check-hold-buffers`` on the ECO layout). The hold repair runs
at SS and FF together, so the one figure covers both corners.

3. Interfaces
=============

3.1 Port budgets
----------------

The port budgets are counted from the mean clock arrival at the registers of
each interface, which the sign-off command checks in both modes. Every input
is driven by a ``BUFx4`` in the analysis, and every output has a 10 fF load.

.. table:: Port budgets

   ===========================  ======  ============  ==========  ==========
   Ports                        Mode    Clock         Input max   Output max
   ===========================  ======  ============  ==========  ==========
   cameras                      func    ``px_clk``    3.6 ns      3.6 ns
   descriptor stream            func    ``fab_clk``   0.625 ns    0.625 ns
   register ring                func    ``ring_clk``  4.0 ns      4.0 ns
   resets                       func    none          1.0 ns      none
   every port                   shift   ``scan_clk``  5.0 ns      5.0 ns
   ===========================  ======  ============  ==========  ==========

Every minimum delay is 0 ns. A reset port must reach its synchronizers
within 1.0 ns, counted without clock latency, and has no hold check. The test inputs (``test_mode``, ``scan_en`` and
``scan_in``) are held at 0 in the functional mode, and ``test_mode`` and
``scan_en`` at 1 in shift mode.

3.2 Cameras
-----------

The cameras are read one after another, so each camera can be held off for
up to 1,920 of its 2,048 pixels. Every camera receiver must therefore buffer
one full line. All four cameras must start their lines within one line time
of each other, since the line tags that align them count modulo 8 and
compare within a window of three lines.

3.3 Descriptor stream
---------------------

The port is AXI4-Stream with registered ``desc_tdata``, ``desc_tvalid`` and
``desc_tlast``. ``desc_tready`` reaches the port register's load enable and
the queue pop through buffers only, so the fabric switch across one channel
must deliver it within the 625 ps input budget. A sink may wait for
``desc_tvalid`` before raising ``desc_tready``.

3.4 Register ring
-----------------

The block is node 0x01 of the ring. The ring master must keep one request
outstanding at a time and leave at least one idle cycle between packets.

4. Resets
=========

Each of the four resets (``core_rst_n``, ``px_rst_n``, ``fab_rst_n`` and
``ring_rst_n``) is active low and must be held low for at least 50 ns with
all clocks running. Resets may be asserted in any order and alone, and the
effect of each is given in the interface specification, section 7 Resets. At
power-up all four are asserted together. After a core reset the pipeline is
disabled, and software must set the seams, thresholds and ``ENABLE`` again.
Tables keep their contents through every reset, but their contents are
undefined after power-up and must be loaded before ``ENABLE`` is set.

5. Test
=======

The block has full scan in 16 chains, none crossing a clock domain. The test
ports are listed below.

.. table:: Test ports

   ==================  ==========================================================
   Port                Use
   ==================  ==========================================================
   ``test_mode``       high in every test mode, so that each clock root takes
                       ``scan_clk`` and the reset synchronizers are bypassed
   ``scan_en``         high to shift, which also holds every clock gate open
   ``scan_clk``        10 ns test clock, south edge
   ``scan_in[15:0]``   chain inputs, one for each chain
   ``scan_out[15:0]``  chain outputs, low while ``test_mode`` is low
   ==================  ==========================================================

The behaviour in test mode is given in the interface specification, section
8 Test mode. The shift mode's constraints hold ``test_mode`` and
``scan_en`` high, and its setup slack at SS is +3.835 ns and its hold
slack at FF +12.3 ps (run 12).

6. Power
========

6.1 Supply and drop
-------------------

The block is fed from VDD and VSS bumps 50 um apart on each rail, the VSS
bumps midway between those of VDD. The static IR analysis takes each bump as
a 16 um pad of nine source points along the M9 strap under it. The limit is
3% of the supply for each rail, counted from the bumps, and the block takes
2.63% (18.4 mV) of it in run 14. The drop in the package and the chip's bump
distribution comes on top and is not part of this figure.

6.2 SRAM power
--------------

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

6.3 Power estimates
-------------------

The power of the workload and idle runs is listed below, from the activity
of the testbench runs on the routed layout at the TT corner. The SRAM figures
are estimates, because the SRAM macros have typical models only.

.. table:: Power at TT (run 14, and the own check in the clean clone of run 13)

   =============================  ============  ===========================
   Figure                         Value         Source
   =============================  ============  ===========================
   workload, whole block          55.7 mW       sign-off power check
   workload, SRAM macros          50.1 mW       sign-off power check
   workload, standard cells       19.52 mW      own idle-power check
   idle, standard cells           1.26 mW       own idle-power check
   idle share of full load        6.5%          own idle-power check
   =============================  ============  ===========================

The sign-off power check averages the whole workload run of 1,267 us, table
loading included, while the project's idle-power check takes the period of
camera line 1, in which every unit of the pipeline has work, as full load.
The idle window runs from the pipeline enable to the idle check of the idle
run, with ``core_clk`` running and no camera data.

7. Hand-off views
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

The layout is named by the make variables ``VIEW_ODB``, ``VIEW_SPEF``,
``VIEW_NETLIST`` and ``VIEW_SCHEDULE``, whose defaults are the routed
database, the router's parasitics, the routed netlist and the skew schedule
under build/, and the views are written to ``VIEW_DIR`` (build/views). An
ECO'd layout is passed through the same variables. Each Liberty view is
written in a tool session that loads only its own corner, since a session
with several corners gives the fast view the slow corner's clock-to-output
delays and so hides hold misses at the chip level. The views are written
from the functional constraints without the driving cell, because a driving
cell on the clock ports would count into every arc. The Liberty views cover
the four functional clocks. Scan shift is not modelled in them.

Every timing arc of the Liberty views carries the block's 5% OCV derate and
no clock uncertainty. A setup or hold arc is the difference of a data delay
and a clock delay, so a derate that the chip applies to the arc's value
cannot stand in for the derate of its two parts. The input hold arcs carry
15.0 to 16.1 ps of derate at SS, 11.2 to 11.7 ps at TT and 8.4 to 8.9 ps
at FF (section 7.1),
while 5% of those arcs is under 1.5 ps. The writer takes the derate into
the setup, hold, period and pulse width arcs, and the flow scales the
clock-to-output tables by 1.05 (late) and 0.95 (early) itself. The terms of
the arcs and what the chip adds to them are listed below.

.. table:: Terms of the Liberty arcs

   ================================  ==================================  ========================================
   Term                              In the block's arcs                 Added by the chip
   ================================  ==================================  ========================================
   clock insertion inside the block  from the clock pin to the register  the chip's tree up to the clock pin
   port buffers and port wires       yes                                 the chip's driver, wire and load
   wire parasitics inside the block  the router's extraction             a margin for the sign-off's (section 7.1)
   OCV derate inside the block       5%, as the block's SDC sets it      a derate of 1.0 on the block's cell
   clock uncertainty                 none                                the chip's own, on every path
   period and pulse width checks     derated, without uncertainty        the uncertainty on the minimum period
   clock tree paths (insertion)      nominal                             nothing
   ================================  ==================================  ========================================

Setup arcs take late data against the early capture clock, and hold arcs the
reverse. The late clock-to-output arc is all late and the early one (the
group with an ``sdf_cond``) all early. The chip's timing must not derate the
block's cell again, and must add its own clock uncertainty, since the
block's SDC uncertainty of 30 to 300 ps for setup and 10 ps for hold is in
no arc. In OpenSTA, ``set_timing_derate`` 1.0 on the block's Liberty cell,
early and late, for cell delays and checks, takes the arcs as they stand
against a design-wide derate of 5%. The period check holds no uncertainty,
so the chip's clock period must exceed the view's minimum period by the
chip's setup uncertainty. The clock tree path arcs give the nominal earliest
and latest insertion. OpenSTA uses them only while the chip's clocks are
ideal, when it moves the block's clock pin earlier by that insertion.

7.1 Model check
---------------

The Liberty views are compared with the flat timing of the routed block at
one port of each interface, at SS, TT and FF, by ``make timing_evidence``. The
flat figure is the timer's, with the block's SDC and the parasitics that the
views were written from, less the clock uncertainty on the setup and hold
arcs, so that it follows the convention of section 7. The view's figure is
its table interpolated at the flat path's slews and at 10 fF. The check
fails when an arc lies more than 1.0 ps off the flat figure. The comparison
below was made on the ECO layout of release 1.1 with the views in views/,
and the sign-off's parasitics came from the whole sign-off of run 14 (run
16). The ECO changed no port path, so the arcs equal those of the 1.0
layout.

.. table:: Views against the flat timing of the routed block (ps)

   ======================  ======  ========================  =======  =======  =======  ==========
   Port                    Corner  Arc                       View     Flat     Derate   Sign-off
   ======================  ======  ========================  =======  =======  =======  ==========
   ``cam0_data[0]``        SS      setup at the port         80.5     80.4     +16.4    82.0
   ``cam0_data[0]``        SS      hold at the port          5.0      4.9      +15.0    4.0
   ``desc_tready``         SS      setup at the port         243.0    243.0    +23.3    242.7
   ``desc_tready``         SS      hold at the port          3.5      3.4      +15.7    4.0
   ``ring_in_data[0]``     SS      setup at the port         585.5    585.4    +40.6    575.1
   ``ring_in_data[0]``     SS      hold at the port          18.3     18.2     +16.1    20.7
   ``cam0_ready``          SS      clock to output, late     526.1    526.1    +25.0    520.7
   ``cam0_ready``          SS      clock to output, early    437.6    438.1    -23.0    432.7
   ``desc_tdata[0]``       SS      clock to output, late     319.6    319.5    +15.2    317.3
   ``desc_tdata[0]``       SS      clock to output, early    263.8    264.1    -14.0    262.2
   ``ring_out_data[0]``    SS      clock to output, late     341.4    341.3    +16.2    340.0
   ``ring_out_data[0]``    SS      clock to output, early    289.5    289.9    -15.3    289.0
   ``cam0_data[0]``        TT      setup at the port         38.1     38.1     +11.3    39.4
   ``cam0_data[0]``        TT      hold at the port          15.3     15.3     +11.2    14.4
   ``desc_tready``         TT      setup at the port         161.1    161.0    +16.2    161.0
   ``desc_tready``         TT      hold at the port          9.1      9.1      +11.2    9.9
   ``ring_in_data[0]``     TT      setup at the port         379.5    379.4    +28.4    375.1
   ``ring_in_data[0]``     TT      hold at the port          23.1     23.1     +11.7    24.7
   ``cam0_ready``          TT      clock to output, late     361.7    361.7    +17.2    358.1
   ``cam0_ready``          TT      clock to output, early    302.4    302.6    -16.1    299.5
   ``desc_tdata[0]``       TT      clock to output, late     221.6    221.5    +10.6    220.1
   ``desc_tdata[0]``       TT      clock to output, early    185.0    185.3    -9.7     184.0
   ``ring_out_data[0]``    TT      clock to output, late     241.0    240.9    +11.5    240.3
   ``ring_out_data[0]``    TT      clock to output, early    207.0    207.2    -10.9    206.8
   ``cam0_data[0]``        FF      setup at the port         20.2     20.3     +8.2     20.7
   ``cam0_data[0]``        FF      hold at the port          21.9     21.9     +8.4     21.0
   ``desc_tready``         FF      setup at the port         118.3    118.4    +12.5    117.9
   ``desc_tready``         FF      hold at the port          10.4     10.3     +8.4     10.6
   ``ring_in_data[0]``     FF      setup at the port         271.2    271.2    +21.3    267.8
   ``ring_in_data[0]``     FF      hold at the port          26.1     26.1     +8.9     27.1
   ``cam0_ready``          FF      clock to output, late     270.7    270.8    +13.0    268.5
   ``cam0_ready``          FF      clock to output, early    226.2    226.4    -12.0    224.4
   ``desc_tdata[0]``       FF      clock to output, late     165.9    165.8    +7.9     165.0
   ``desc_tdata[0]``       FF      clock to output, early    140.5    140.6    -7.4     139.8
   ``ring_out_data[0]``    FF      clock to output, late     184.0    184.0    +8.7     184.0
   ``ring_out_data[0]``    FF      clock to output, early    159.6    159.8    -8.4     159.6
   ======================  ======  ========================  =======  =======  =======  ==========

Every arc lies within 0.5 ps of the flat figure. The derate column is the
flat figure less the same figure without derates, which is the derate that
the arc holds. The last column is the flat figure on the sign-off's
parasitics. The check failed as expected on a copy of the SS view whose
``ring_in_data[0]`` setup table was raised by 20 ps (605.4 ps against
585.4 ps).

The views and the hand-off parasitics come from the router's extraction,
while the sign-off extracts the layout itself, with its own extractor, and
finds about 8% less net capacitance (59.7 pF against 65.1 pF summed over
all nets of the ECO layout). This is why the ring input's
setup arc of the earlier views stood 10.4 ps above the flat figure less the
uncertainty at SS (3.4 ps at FF). Its worst path at SS runs through 11
cells after the input buffer, and on the router's parasitics most of its
nets carry 0.1 to 0.5 fF more. The data path from the port to the register
is therefore 10.0 ps longer at SS (3.3 ps at FF), the capture clock path is
0.4 ps (0.2 ps) shorter, and the library setup time is within 0.1 ps.

On the six ports checked, the arcs lie from 2.4 ps under to 10.4 ps over
the sign-off's figure at SS, and from 1.0 ps under to 3.4 ps over at FF.
Against the sign-off's extraction, the arcs that bound hold at the chip are
up to 5.4 ps optimistic at SS and 2.0 ps at FF (the early clock to output
of ``cam0_ready``), and the setup arcs up to 1.7 ps at SS and 0.4 ps at FF
(``cam0_data[0]``). The chip should therefore keep at least 5.4 ps of hold
margin and 1.7 ps of setup margin at the block's pins, the largest figures
of the ports checked.
