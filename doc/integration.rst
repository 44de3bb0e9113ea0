.. ==========================================================================
.. integration.rst   Notes for chip integration of Alnasl-DSE
.. ==========================================================================

=================================
Alnasl-DSE Integration Notes
=================================

``alnasl_dse`` is one flat hard block in ASAP7 with a 1.0 GHz core clock. It
takes four camera streams, writes defect descriptors to an AXI4-Stream port
and is programmed through the register ring. The figures below are from the
layout and sign-off run that the README names, unless a table says
otherwise.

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
   ``core_clk``  21 macros    300.0 / 328.4 / 342.6  368.9        174.8 / 199.1 / 212.4
   ``px_clk``    308 regs     139.2 / 147.2 / 149.3  161.5        82.5 / 85.3 / 86.7
   ``px_clk``    4 macros     159.7 / 161.1 / 162.1  173.6        90.5 / 91.4 / 92.1
   ``fab_clk``   165 regs     144.9 / 147.2 / 147.7  161.1        82.0 / 83.1 / 86.2
   ``ring_clk``  105 regs     156.5 / 159.2 / 160.4  172.3        93.3 / 95.9 / 97.2
   ============  ===========  =====================  ===========  =====================

The arrivals are taken midway between the early and late times, so the 5%
derates cancel, and the latest column is the latest late arrival of any
sink. ``make timing_evidence`` writes these figures from the routed layout
and the parasitics of the last whole sign-off (run 10). The 350 ps budget
counts the nominal arrival, which reaches 342.6 ps at the latest macro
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
encode branch and 301.1 ps on the front branch at SS (181.4, 176.5 and
180.7 ps at FF), and 147.2 ps (85.3 ps) for ``px_clk``. Each macro clock
pin has a buffer of its own, fed from the net above the nearest leaf buffer
of its branch, and all but one arrive after their flops. That helps the macro read paths and costs
hold at the macro inputs. The slacks of the named paths of the
specification, listed below, left enough margin that no offset was planned.

.. table:: Named paths, mode func (ps)

   =================================  =========  ========  =========  ========
   Path                               SS setup   SS hold   FF setup   FF hold
   =================================  =========  ========  =========  ========
   parent table read to blob table    333.3      269.1     512.1      203.5
   parent table read to any register  171.9      266.3     461.6      203.5
   weight word to the MAC columns     160.8      112.1     553.6      44.0
   row buffer bank read               389.6      266.0     553.5      231.3
   window registers to MAC columns    388.0      130.1     704.0      51.6
   =================================  =========  ========  =========  ========

The label merge path ends at the blob table's enable, because the blob
table's address comes from the lookup label register. The worst hold of the
whole block at FF (3.6 ps) ends at a flat-field table's write data from the
table staging lanes, whose macro clock pin arrives 21.8 ps after the flops
of its branch. The chip's flat timing may read a few ps less hold inside the
block than the block alone does, so this margin is thin.

Hold buffers take 3.94% of the standard-cell area (run 10). The hold repair runs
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
``scan_en`` high, and its setup slack at SS is +3.836 ns and its hold
slack at FF +3.6 ps (run 10).

6. Power
========

6.1 Supply and drop
-------------------

The block is fed from VDD and VSS bumps 50 um apart on each rail, the VSS
bumps midway between those of VDD. The static IR analysis takes each bump as
a 16 um pad of nine source points along the M9 strap under it. The limit is
3% of the supply for each rail, counted from the bumps, and the block takes
2.63% (18.4 mV) of it in run 10. The drop in the package and the chip's bump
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

.. table:: Power at TT (run 10)

   =============================  ============  ===========================
   Figure                         Value         Source
   =============================  ============  ===========================
   workload, whole block          55.7 mW       sign-off power check
   workload, SRAM macros          50.1 mW       sign-off power check
   workload, standard cells       19.70 mW      own idle-power check
   idle, standard cells           1.27 mW       own idle-power check
   idle share of full load        6.4%          own idle-power check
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

Each Liberty view is written in a tool session that loads only its own
corner, since a session with several corners gives the fast view the slow
corner's clock-to-output delays and so hides hold misses at the chip level.
The views are written from the functional constraints without the driving
cell, because a driving cell on the clock ports would count into every arc.
The Liberty views cover the four functional clocks. Scan shift is not
modelled in them.

7.1 Model check
---------------

The committed Liberty views were compared once with the flat timing of the
routed block at one port of each interface, at SS and FF, by ``make
timing_evidence`` on the layout of run 10. The flat figure is the
timer's, with the block's SDC and the sign-off's parasitics, and the view's
figure is its table interpolated at the same slews and at 10 fF. The
comparison is listed below.

.. table:: Views against the flat timing of the routed block (ps)

   ======================  ======  ========================  =======  =======  ==========  ===========
   Port                    Corner  Arc                       View     Flat     No derate   Uncertainty
   ======================  ======  ========================  =======  =======  ==========  ===========
   ``cam0_data[0]``        SS      setup at the port         80.5     322.1    305.6       240.0
   ``cam0_data[0]``        SS      hold at the port          5.0      14.0     -1.0        10.0
   ``desc_tready``         SS      setup at the port         243.0    280.2    257.0       37.5
   ``desc_tready``         SS      hold at the port          3.5      14.0     -1.6        10.0
   ``ring_in_data[0]``     SS      setup at the port         585.5    875.1    834.9       300.0
   ``ring_in_data[0]``     SS      hold at the port          18.2     30.6     14.6        10.0
   ``cam0_ready``          SS      clock to output, late     501.0    520.7    495.9       240.0
   ``cam0_ready``          SS      clock to output, early    460.7    432.7    455.5       10.0
   ``desc_tdata[0]``       SS      clock to output, late     304.3    317.3    302.2       37.5
   ``desc_tdata[0]``       SS      clock to output, early    277.7    262.2    276.0       10.0
   ``ring_out_data[0]``    SS      clock to output, late     325.0    340.0    323.8       300.0
   ``ring_out_data[0]``    SS      clock to output, early    304.7    289.0    304.2       10.0
   ``cam0_data[0]``        FF      setup at the port         20.2     260.7    252.6       240.0
   ``cam0_data[0]``        FF      hold at the port          21.9     31.0     22.6        10.0
   ``desc_tready``         FF      setup at the port         118.3    155.4    143.2       37.5
   ``desc_tready``         FF      hold at the port          10.3     20.6     12.4        10.0
   ``ring_in_data[0]``     FF      setup at the port         271.2    567.8    546.6       300.0
   ``ring_in_data[0]``     FF      hold at the port          26.1     37.1     28.1        10.0
   ``cam0_ready``          FF      clock to output, late     257.8    268.5    255.6       240.0
   ``cam0_ready``          FF      clock to output, early    238.1    224.4    236.2       10.0
   ``desc_tdata[0]``       FF      clock to output, late     158.0    165.0    157.2       37.5
   ``desc_tdata[0]``       FF      clock to output, early    147.9    139.8    147.1       10.0
   ``ring_out_data[0]``    FF      clock to output, late     175.2    184.0    175.1       300.0
   ``ring_out_data[0]``    FF      clock to output, early    168.0    159.6    168.1       10.0
   ======================  ======  ========================  =======  =======  ==========  ===========

The setup and hold arcs of the inputs equal the flat figures less the
clock uncertainty of the block's SDC within 2.5 ps, except the ring input's
setup, which is 10.4 ps larger at SS and 3.4 ps at FF for a cause not yet
found. The clock-to-output arcs carry no OCV derate. They match the flat
timing without derates within 5.2 ps, so they are up to 19.7 ps shorter than
the derated late figure and up to 28.0 ps longer than the derated early
figure. The chip's timing must therefore apply its own clock uncertainty and
its 5% derate to the block's arcs, as the block's SDC does to its own
cells.
