.. ==========================================================================
.. 17_forty_columns.rst   RTL, synthesis and layouts of the 40-column grade
.. ==========================================================================

=====================================================
Run 17: The 40-Column Grade to its RTL Freeze
=====================================================

1. Purpose
==========

Release 2.0 runs the encoder on 40 MAC columns, four cycles a pixel and
32,000 cycles a line. This run took the RTL to 40 columns, found and fixed
the units that assumed a score every five cycles, synthesized the grade,
sized its outline from the measured area and built three layouts, each
judged at the router's last stage, by parts of the sign-off command and by
the project's own checks. The RTL was frozen at its end (specification,
section 1.2). The whole sign-off of the last layout is run 18.

2. RTL
======

Commit 91ad199 changed the encoder, the cleanup, the stitcher and the
register bank, and sets ``MAC_COLUMNS`` to 40 in the top.

.. table:: RTL changes of the grade

   ==============  =============================================================
   Unit            Change
   ==============  =============================================================
   encoder         five trees, a weight register file of 19 tree cycles, a
                   weight register per column loaded from a select of its
                   tree's tree cycles, layers 3 and 3 slots apart, a copy of
                   six reads at each enable, recipe change and write to the
                   selected recipe's words, and a weight macro idle otherwise
   cleanup         each window bit keeps its line's parity, and the count
                   takes only the bits of the centre's line (finding D1)
   reg_bank        a table write to words 0 to 4 or 7 of the selected recipe
                   requests the copy (finding D2)
   stitcher        pixel queue of 32 entries, was 16
   ==============  =============================================================

The first 40-column RTL ran the workload at ``FIGURE line_cycles 32038``,
38 cycles a line over the limit. A probe bound into the encoder counted
nine slots a line without a window, and one bound into the stitcher found
the row buffer starved for 12 to 13 cycles at each seam. At overlaps of 64
the stitcher crops 28 pixels at the end of one camera and 28 at the start of
the next, one a cycle, and with the blend and the correction pipeline gives
no pixel for about 70 cycles. The 16-entry queue covered 75 cycles at five
cycles a pixel and 60 at four. With 32 entries the workload ran at exactly
32,000 cycles a line, and the encoder probe counted no slot without a window
and none refused for the run queue.

Every run of the locked testbench passed on commit 91ad199 in the simulator
(two threads a run, 52 s for the twelve side by side), and so did
``reset_rules``, ``reset_rules_alone``, the gates-open runs of ``blobs`` and
``flush``, and the new cases ``line_end_tail`` and ``flush_after_write``. The
workload printed ``FIGURE line_cycles 32000`` and the ``blobs`` run timed the
comb packet at 36,799 core cycles. The unit test of the encoder
(``check-encoder-unit``, 2,933 scores at 40 columns and 2,850 at 32 against
the model), the top at 32 columns (``check-top-32``, line period 40,000) and
``check-bench-faults`` (24 of 24 broken copies caught, 4 intact runs pass)
passed on the same RTL.

3. Synthesis
============

The first synthesis of the 40-column RTL, before the pixel queue grew,
gave 51,943 cells. The frozen RTL gives 53,030 cells of 7,862.5 um2
(7,862.5 um2 by LEF, the measure of the 1.x freeze), against 44,773 at 32
columns and the 50,000 of the plan. The specification (section 1.1) lists
them by unit. Synthesis estimated the latest path, a column weight register
to the multiplier's first stage, at the period, and the placed netlist was
proved equal to the RTL by the equivalence checker (``make equiv_placed``,
``Verdict: EQUIVALENT``).

4. Layouts
==========

Each layout was built by ``make backend`` on seven pinned cores, about four
minutes from synthesis to GDS. The scan chains were stitched as 16, the 14
core chains at 985 or 986 flops.

.. table:: Layouts of run 17

   ========================================  ============  ============  ============
   Figure                                    layout A      layout B      layout C
   ========================================  ============  ============  ============
   core (um)                                 268.92 x      265.68 x      265.68 x
                                             179.28        177.12        177.12
   utilization, routed                       52.88%        54.61%        54.59%
   setup after placement, SS                 +63.1 ps      +61.0 ps      +61.0 ps
   setup, routed, func SS (router)           +68.1 ps      +105.7 ps     +45.3 ps
   hold, routed, worst (router)              -3.3 ps       +6.3 ps       +7.6 ps
   core_clk insertion, SS                    351.0 ps      328.7 ps      327.6 ps
   core_clk insertion, late                  376.6 ps      352.6 ps      351.5 ps
   core_clk skew                             45.1 ps       27.5 ps       29.5 ps
   detailed-route violations                 0             0             0
   ========================================  ============  ============  ============

Placed timing at SS, with scan flops, clock gates, 5% OCV and the clock
uncertainty, met the period with 61 to 63 ps to spare before the clock
tree, so no long path needed an RTL change.

Layout A took the core from the 14% allowance of release 1.x and filled
52.9% of it, outside 54 +- 1%. Its cells grew by 10.8% from the synthesized
netlist with scan twins, so layout B sizes the core with 11%.

In layout A the latest ``core_clk`` sinks were the eight row-buffer banks
(343 to 351 ps) and the flops of the leaf beside them (344 ps). Each SRAM
clock buffer stood beside its SRAM and hung on the net that feeds the
nearest leaf, and all eight bank buffers hung on one net, which carried
36 fF with a slew of 84 ps. Layout B puts each SRAM buffer beside that
net's driver, so the net stays short and the buffer drives the wire, and
the latest sink came 22 ps earlier.

The sign-off command judged layout B in part (``--only
slack,electrical,clocks,ir,power,placement,macros,grid``). Slack (45 of
45), electrical, clocks, power, placement, macros and grid passed. IR
failed on VSS: ``3.5281 % (at most 3), 24.7 mV at
u_cam_fifo_3.u_ram.u_macro``. The M8 pitch of 25 um left the last VSS
strap at y = 158.4 um, 21 um under the north edge, and the segment
currents of the analysis showed 2 mA of the north-west corner, the top
camera FIFO and the cells beside it, running down the FIFO column's one M7
VSS strap to that M8 strap. Layout C adds one VSS M8 strap along the north
edge (flow/grid.tcl). The MAC array, which the plan expected to draw most,
dropped 7 to 13 mV on either rail in layout B.

Layout C came out with less setup margin than layout B at the router's
extraction (+45.3 against +105.7 ps), since every stage after the grid
changed; its paths are given with the sign-off's in run 18. A clean clone
of commit aaab986 rebuilt it on other cores at the same thread count, and
its DEF, netlist and views equalled those of the working build byte for
byte.

5. Own checks on layout B
=========================

``make checks`` on layout B, before the grid change, on three cores (12
minutes) passed every check. Run 18 repeats them on layout C.

::

   scan_shift: PASS 16 chains, 1242 shifts
   reset_x: PASS no control output unknown from 50.000 to 6300.000 ns
   utilization: PASS 54.61% in a 1.500 outline
   clock_tree: PASS insertion, skew and schedule within their limits
   hold_buffers: PASS 5.09% under 10%
   slvt_share: PASS SLVT is 3.29% of the cells
   slvt_share: PASS no flop or clock cell in SLVT
   idle_power: PASS idle standard-cell power is 5.4% of full load

6. Not done or open here
========================

- The run queue keeps 32 entries, which meets the no-stall condition only
  in part (specification 8.1, finding D5).
- The layouts of this run were judged in parts only. The whole sign-off is
  run 18.
- The commit message of c36a535 names the cell count by unit, but that
  commit also removed the ECO picture of release 1.1, and the next one,
  whose message names that removal, renewed the layout pictures.
