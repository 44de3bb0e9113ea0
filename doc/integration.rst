.. ==========================================================================
.. integration.rst   Notes for chip integration of Alnasl-DSE
.. ==========================================================================

=================================
Alnasl-DSE Integration Notes
=================================

``alnasl_dse`` is one flat hard block in ASAP7 with a 1.0 GHz core clock. It
takes four camera streams, writes defect descriptors to an AXI4-Stream port
and is programmed through the register ring. These notes describe the
40-column grade on main at commit af86dc5, whose RTL mends release 2.0 in
four places (among them a 72-entry pixel queue) and whose layout keeps the
outline, pins, LEF abstract and view constraints of release 2.0. The figures
below are those of its layout, from the runs that each table names: run 30
(the layout and the project's own checks on it) and run 32 (its whole
sign-off, and the timing evidence on the sign-off's parasitics). Release 2.0
stays available at commit 765d798, and release 1.x (32 columns) at its own
commits, each with its figures in the release history.

1. Outline and pins
===================

The outline and the layers that the block uses are listed below.

.. table:: Outline

   ==============================  ===========================================
   Item                            Value
   ==============================  ===========================================
   die                             270.00 x 181.44 um (48,988.8 um2)
   core                            265.68 x 177.12 um, 2.16 um inside the die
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
   camera 0, 36 pins                   west    M4     y = 113.8 to 127.2 um
   camera 1, 36 pins                   west    M4     y = 130.6 to 144.0 um
   ``px_clk``, ``px_rst_n``            west    M4     y = 145.5 to 145.9 um
   camera 2, 36 pins                   west    M4     y = 147.4 to 160.8 um
   camera 3, 36 pins                   west    M4     y = 164.2 to 177.6 um
   ``desc_tdata``, 128 pins            east    M4     y = 65.4 to 116.1 um
   descriptor control, 5 pins          east    M4     y = 90.0 to 91.5 um
   register ring, 20 pins              north   M5     x = 152.1 to 159.4 um
   ``scan_out``, 16 pins               south   M5     x = 107.6 to 113.3 um
   test control, 5 pins                south   M5     x = 114.1 to 116.0 um
   ``scan_in``, 16 pins                south   M5     x = 116.8 to 122.6 um
   ``VDD``                             top     M9     10 straps of 1.6 um, 25 um
                                                      apart from x = 20.9 um
   ``VSS``                             top     M9     11 straps of 1.6 um, 25 um
                                                      apart from x = 8.4 um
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
   ``core_clk``  1.000 ns    south   core flops, 21 macro clock pins
   ``px_clk``    8.000 ns    west    camera receivers, FIFO write sides
   ``fab_clk``   1.250 ns    east    descriptor FIFO read side, port register
   ``ring_clk``  10.000 ns   north   ring node
   ``scan_clk``  10.000 ns   south   every flop while ``test_mode`` is high
   ============  ==========  ======  ========================================

The chip clock tree budgets 350 ps of ``core_clk`` insertion delay inside the
block at the SS corner. The budget counts the late arrival at the latest flop
or SRAM clock pin without the block's OCV derates, because the chip derates
the whole clock path in its own timing (specification, section 9). That
figure is 336.1 ps, at the clock pin of row-buffer bank 0 (``make
check-clock-tree`` on the sign-off's parasitics of run 32). The insertion
delays from each port are listed below as the minimum, mean and maximum
arrival midway between early and late, with the latest late arrival
including the 5% derate.

.. table:: Insertion delay from each clock port (ps, run 32)

   ============  ===========  =====================  ===========  =====================
   Clock         Sinks        SS min / mean / max    SS latest    FF min / mean / max
   ============  ===========  =====================  ===========  =====================
   ``core_clk``  13,099 regs  289.5 / 297.0 / 308.9  333.0        170.9 / 177.3 / 188.6
   ``core_clk``  21 macros    305.2 / 316.2 / 329.8  352.9        179.0 / 190.0 / 203.1
   ``px_clk``    308 regs     154.7 / 158.0 / 159.0  171.4        87.9 / 90.8 / 91.8
   ``px_clk``    4 macros     171.7 / 173.6 / 175.0  186.8        96.4 / 97.7 / 99.0
   ``fab_clk``   181 regs     164.0 / 167.3 / 169.8  182.0        95.4 / 96.8 / 101.6
   ``ring_clk``  105 regs     199.0 / 201.2 / 202.0  216.0        119.6 / 120.9 / 121.7
   ============  ===========  =====================  ===========  =====================

``make timing_evidence`` writes these figures from the routed layout on the
parasitics of the flow's extraction, which equal the sign-off's line for
line. Early and late differ by up to 13 ps at the latest pin through slew,
so the midway maximum (329.8 ps) lies under the late arrival that the budget
counts. On the same parasitics the clock check gives a skew of 19.5 ps among
the unscheduled ``core_clk`` flops, midway between early and late.

2.1 Schedule
------------

No clock offset is planned, because no macro read path binds. The achieved
arrival at each SRAM clock pin is listed below against the mean arrival of
the flops on its branch.

.. table:: SRAM clock pins against the flops on their branch (ps, run 32)

   ===========================  ======  ==============  ==============  ==============  ==============
   Macros                       Branch  SS pin          SS offset       FF pin          FF offset
   ===========================  ======  ==============  ==============  ==============  ==============
   blob, parent, runs 0 and 1   blob    309.3 to 318.4  +12.4 to +21.4  183.5 to 193.1  +3.6 to +13.2
   weight table                 encode  306.1           +9.0            179.3           +2.4
   row buffer banks 0 to 7      encode  305.2 to 329.8  +8.1 to +32.6   181.6 to 203.1  +4.7 to +26.2
   camera FIFOs, read side      front   317.2 to 326.4  +19.8 to +29.0  188.2 to 198.7  +10.3 to +20.8
   flat-field tables 0 to 3     front   306.1 to 326.1  +8.7 to +28.6   179.0 to 197.8  +1.1 to +19.9
   camera FIFOs, write side     px_clk  171.7 to 175.0  +13.7 to +17.0  96.4 to 99.0    +5.6 to +8.2
   ===========================  ======  ==============  ==============  ==============  ==============

The flops' mean arrival is 297.0 ps on the blob branch, 297.1 ps on the
encode branch and 297.4 ps on the front branch at SS (180.0, 176.9 and
177.9 ps at FF), and 158.0 ps (90.8 ps) for ``px_clk``. Each macro clock
pin has a buffer of its own beside the driver of the net that feeds its
nearest leaf, and every pin arrives after the flops of its branch at both
corners. That helps the macro read paths and costs hold at the macro
inputs. The slacks of the named paths of the specification, listed below,
leave enough margin that no offset is planned.

.. table:: Named paths, mode func (ps, run 32)

   =================================  =========  ========  =========  ========
   Path                               SS setup   SS hold   FF setup   FF hold
   =================================  =========  ========  =========  ========
   parent table read to blob table    322.8      310.5     501.6      224.6
   parent table read to any register  162.4      271.5     449.9      224.6
   weight table read                  628.1      186.0     676.4      180.0
   column weights to MAC columns      136.3      90.6      545.2      38.9
   row buffer bank read               400.7      239.9     559.6      208.1
   window registers to MAC columns    522.8      101.5     759.1      40.7
   =================================  =========  ========  =========  ========

The label merge path ends at the blob table's enable, because the blob
table's address comes from the lookup label register. The worst setup path
of the block at SS, +72.0 ps, ends at the product register of an encoder
MAC column, and the worst hold path, +7.2 ps at FF in both modes, runs from
a register-bank lane register into the write data of flat-field table 0.
The worst hold slack of the functional mode at SS is +45.4 ps. These are
the sign-off's figures of run 32. The router's hold repair left every
endpoint above zero, so the layout has no hold ECO. Hold buffers take 4.68%
of the standard-cell area (``make check-hold-buffers``, run 30), and the
repair runs at SS and FF together, so the one figure covers both corners.

The router's timer times the inputs of a gate that carry one signal as
switching together, where the sign-off's times them one by one. On the
layout of release 2.0 and the same parasitics, it read the worst setup at
SS as +53.5 ps at a blob merger state register, against the sign-off's
+65.2 ps, and the same worst hold figures as the sign-off (run 26). That
comparison was not repeated on this layout.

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
within 1.0 ns, counted without clock latency, and has no hold check. The
test inputs (``test_mode``, ``scan_en`` and ``scan_in``) are held at 0 in
the functional mode, and ``test_mode`` and ``scan_en`` at 1 in shift mode.

3.2 Cameras
-----------

The cameras are read one after another, so each camera can be held off for
most of its line period. Every camera receiver must therefore buffer one
full line. All four cameras must start their lines within one line time of
each other, since the line tags that align them count modulo 8 and compare
within a window of three lines.

The block takes a line of all four cameras every 32,000 core cycles, which
is 4,000 ``px_clk`` cycles or 31,250 lines/s at 1.0 GHz. A camera sends its
512 beats of a line in 512 ``px_clk`` cycles and is held off through
``camN_ready`` for the rest of the period. This rate holds while at most 19
runs of a line close in its first 310 pixels and the blob merger keeps up
with the runs of the rest of the line, which the workload case meets. Where
more runs close early in a line, the 32-entry run queue fills during the
line end of the line before and the encoder stalls (finding D5, open). A
line then loses at most 1,828 core cycles, so the worst-case line period at
the camera ports is 33,828 core cycles (4,228.5 ``px_clk`` cycles, 29,561
lines/s), and each line can lose this once. The testbench case
``queue_stall``, with 64 runs of one pixel in the first 131 columns of a
line after a line end of 64 and 64 stored runs, loses 1,104 cycles as the
specification derives (run 22). The derivation is in section 8.1 of the
specification.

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
``scan_en`` high. Its setup slack at SS is +3.819 ns (run 32), and its
worst hold path is the one at FF that section 2.1 gives for both modes.

6. Power
========

6.1 Supply and drop
-------------------

The block is fed from VDD and VSS bumps 50 um apart on each rail, the VSS
bumps midway between those of VDD. The static IR analysis takes each bump as
a 16 um pad of nine source points along the M9 strap under it. The limit is
3% of the supply for each rail, counted from the bumps, and the block takes
2.53% (17.7 mV) of it on VDD and 2.07% (14.5 mV) on VSS in run 32. An extra
VSS strap on M8 along the north edge serves the row buffer banks there. The
drop in the package and the chip's bump distribution comes on top and is not
part of these figures.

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

.. table:: Power at TT (sign-off and own checks of run 32)

   =============================  ============  ===========================
   Figure                         Value         Source
   =============================  ============  ===========================
   workload, whole block          54.4 mW       sign-off power check
   workload, SRAM macros          48.5 mW       sign-off power check
   workload, standard cells       24.45 mW      own idle-power check
   idle, standard cells           1.38 mW       own idle-power check
   idle share of full load        5.6%          own idle-power check
   =============================  ============  ===========================

The own idle-power check ran on the clean build of the sign-off (``make
checks``, run 32). The sign-off power check
averages the whole workload run of 1,211 us, table loading included, while
the project's idle-power check takes the period of camera line 1, in which
every unit of the pipeline has work, as full load. The idle window runs from
the pipeline enable to the idle check of the idle run, with ``core_clk``
running and no camera data. The root clock gates do the idle gating: with
their enables tied high, the same check reads 85.8% of full load at idle on
the layout of release 2.0 (planted fault ``root_gates_open``, run 20).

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

``make extract`` extracts the routed layout with the kit's RC rules and via
resistances, once for each corner at the RC that the sign-off takes there
(maximum at SS, nominal at TT, minimum at FF). The kit has one rule set, so
the three files are alike, and each equals the sign-off's own extraction
line for line (runs 23 and 32). Each Liberty view is written from its own
corner's extraction, and the hand-off parasitics are the TT file. The layout
is named by the make variables ``VIEW_ODB``, ``VIEW_PARASITICS``,
``VIEW_SPEF``, ``VIEW_NETLIST`` and ``VIEW_SCHEDULE``, whose defaults are
the routed database, the extraction folder, its TT file, the routed netlist
and the skew schedule under build/, and the views are written to
``VIEW_DIR`` (build/views). Each Liberty view is written in a tool session
that loads only its own corner, since a session with several corners gives
the fast view the slow corner's clock-to-output delays and so hides hold
misses at the chip level. The views are written from the functional
constraints without the driving cell, because a driving cell on the clock
ports would count into every arc. The Liberty views cover the four
functional clocks. Scan shift is not modelled in them.

Every timing arc of the Liberty views carries the block's 5% OCV derate and
no clock uncertainty. A setup or hold arc is the difference of a data delay
and a clock delay, so a derate that the chip applies to the arc's value
cannot stand in for the derate of its two parts. The input hold arcs carry
14.5 to 20.5 ps of derate at SS, 10.4 to 14.8 ps at TT and 7.8 to 11.5 ps
at FF (section 7.1). The writer takes the derate into the setup, hold, period
and pulse width arcs, and the flow scales the clock-to-output tables by
1.05 (late) and 0.95 (early) itself. The terms of the arcs and what the chip
adds to them are listed below.

.. table:: Terms of the Liberty arcs

   ================================  ==================================  ========================================
   Term                              In the block's arcs                 Added by the chip
   ================================  ==================================  ========================================
   clock insertion inside the block  from the clock pin to the register  the chip's tree up to the clock pin
   port buffers and port wires       yes                                 the chip's driver, wire and load
   wire parasitics inside the block  the flow's extraction (sign-off's)  nothing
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
one port of each interface, at SS, TT and FF, by ``make timing_evidence``.
The flat figure is the timer's, with the block's SDC and the parasitics that
the views were written from, less the clock uncertainty on the setup and
hold arcs, so that it follows the convention of section 7. The view's figure
is its table interpolated at the flat path's slews and at 10 fF. The check
fails when an arc lies more than 1.0 ps off the flat figure on the views'
parasitics or on the sign-off's. The comparison below was made with the
views in views/, which were written from the layout of run 30, and the
sign-off's parasitics of run 32.

.. table:: Views against the flat timing of the routed block (ps, run 32)

   ======================  ======  ========================  =======  =======  =======  ==========
   Port                    Corner  Arc                       View     Flat     Derate   Sign-off
   ======================  ======  ========================  =======  =======  =======  ==========
   ``cam0_data[0]``        SS      setup at the port         35.9     35.9     +15.1    35.9
   ``cam0_data[0]``        SS      hold at the port          43.1     43.1     +14.9    43.1
   ``desc_tready``         SS      setup at the port         170.0    170.0    +21.6    170.0
   ``desc_tready``         SS      hold at the port          64.2     64.1     +14.5    64.1
   ``ring_in_data[0]``     SS      setup at the port         608.6    608.6    +45.8    608.6
   ``ring_in_data[0]``     SS      hold at the port          20.7     20.7     +20.5    20.7
   ``cam0_ready``          SS      clock to output, late     503.8    503.9    +24.0    503.9
   ``cam0_ready``          SS      clock to output, early    421.8    422.2    -22.2    422.2
   ``desc_tdata[0]``       SS      clock to output, late     442.3    442.6    +21.1    442.6
   ``desc_tdata[0]``       SS      clock to output, early    374.4    375.0    -19.8    375.0
   ``ring_out_data[0]``    SS      clock to output, late     464.8    464.9    +22.2    464.9
   ``ring_out_data[0]``    SS      clock to output, early    396.4    396.8    -20.9    396.8
   ``cam0_data[0]``        TT      setup at the port         10.9     10.9     +10.5    10.9
   ``cam0_data[0]``        TT      hold at the port          42.0     41.9     +10.4    41.9
   ``desc_tready``         TT      setup at the port         113.4    113.4    +15.5    113.4
   ``desc_tready``         TT      hold at the port          53.8     53.8     +10.4    53.8
   ``ring_in_data[0]``     TT      setup at the port         399.7    399.8    +31.9    399.8
   ``ring_in_data[0]``     TT      hold at the port          26.8     26.8     +14.8    26.8
   ``cam0_ready``          TT      clock to output, late     349.6    349.5    +16.6    349.5
   ``cam0_ready``          TT      clock to output, early    292.4    292.7    -15.4    292.7
   ``desc_tdata[0]``       TT      clock to output, late     303.9    304.0    +14.4    304.0
   ``desc_tdata[0]``       TT      clock to output, early    259.4    259.8    -13.7    259.8
   ``ring_out_data[0]``    TT      clock to output, late     325.1    325.0    +15.5    325.0
   ``ring_out_data[0]``    TT      clock to output, early    283.0    283.3    -15.0    283.3
   ``cam0_data[0]``        FF      setup at the port         3.2      3.2      +7.7     3.2
   ``cam0_data[0]``        FF      hold at the port          39.4     39.4     +7.8     39.4
   ``desc_tready``         FF      setup at the port         84.2     84.2     +12.0    84.2
   ``desc_tready``         FF      hold at the port          44.2     44.2     +8.0     44.2
   ``ring_in_data[0]``     FF      setup at the port         285.3    285.3    +24.1    285.3
   ``ring_in_data[0]``     FF      hold at the port          28.2     28.2     +11.5    28.2
   ``cam0_ready``          FF      clock to output, late     261.0    261.1    +12.5    261.1
   ``cam0_ready``          FF      clock to output, early    219.0    219.2    -11.5    219.2
   ``desc_tdata[0]``       FF      clock to output, late     226.2    226.3    +10.7    226.3
   ``desc_tdata[0]``       FF      clock to output, early    194.5    194.8    -10.2    194.8
   ``ring_out_data[0]``    FF      clock to output, late     246.6    246.6    +11.8    246.6
   ``ring_out_data[0]``    FF      clock to output, early    216.9    217.0    -11.5    217.0
   ======================  ======  ========================  =======  =======  =======  ==========

Every arc lies within 0.6 ps of the flat figure. The derate column is the
flat figure less the same figure without derates, which is the derate that
the arc holds. The last column is the flat figure on the sign-off's
parasitics, which equals the flat figure on the views' own, since both come
from the same extraction.

Against the sign-off's figures, the setup arcs (input setup and late clock
to output) are at most 0.3 ps optimistic at SS (``desc_tdata[0]``) and
0.1 ps at TT and FF, and no hold arc (input hold or early clock to output)
is optimistic at any corner. What remains is the interpolation of the
view's tables. The chip should therefore keep at least 0.3 ps of setup
margin at the block's pins for the views themselves, on top of its own
margins.

On the layout of release 2.0, views written from the router's extraction,
as in release 1.x, lay up to 16.8 ps off the sign-off's figure at SS (the
setup arc of ``ring_in_data[0]``) and were up to 6.6 ps optimistic on hold
there, because the router's extractor finds about 9% more net capacitance
on the same rules (run 23). The flow's extraction stage has replaced it for
the views.
