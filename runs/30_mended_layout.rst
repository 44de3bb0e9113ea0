.. ==========================================================================
.. 30_mended_layout.rst   Pixel queue depth and layout of the mended RTL
.. ==========================================================================

=====================================================
Run 30: Pixel Queue Depth and Layout of the Mended RTL
=====================================================

1. Purpose
==========

Commit 548157c mends four defects of the release 2.0 RTL that were seen at
the ports: the pixel queue ran dry at large seam overlaps (run 28), two
rising edges of ``ENABLE`` cancelled in the row buffer (run 28), a core
reset during a ring access could be answered ok with cleared data (run 29)
and ``FAB_DISCARDS`` counted a descriptor that had been delivered (run 29).
Its 80-entry queue of ten-bit entries did not fit the frozen outline. This
run chose the queue that does, laid the mended RTL out and ran the
project's own layout checks on it. The whole sign-off of the result is run
32.

2. Pixel queue
==============

The die area goal of the locked limits holds the outline of the 2.0
freeze, 265.68 x 177.12 um of core. The floorplan stage sized the core from
the synthesized area at 54% and, for the netlist of 548157c, gave 664 rows
and a die of 50,165 um2. It now keeps the 656 rows of the freeze
(specification, section 16.1), so any growth shows as utilization, which
the utilization check holds to 54 +- 1%. The planted fault
``core_cut_short`` of the sign-off needs that check to pass on the layout
itself.

Each form below was synthesized at seven threads, and two were laid out.
The queue entries of the later forms hold the pixel value alone, since a
line is far longer than the queue and the queue holds at most one line
start, whose place and flush flag are kept once.

.. table:: Forms of the pixel queue

   ==================================  =======  =========  =============================================
   Form                                Cells    Area um2   Result
   ==================================  =======  =========  =============================================
   release 2.0, 32 entries of 10 bits  53,030   7,862.5    runs dry from an overlap of 122 (run 28)
   80 entries of 10 bits (548157c)     54,840   8,137.8    664 rows at 54%, die over the goal
   48 entries, word taken at the flag  53,464   7,927.1    every camera stalled in the bench
   64 entries, cropped word in a cycle 54,183   8,026.3    workload ``line_cycles`` 32002
   80 entries of 8 bits (89f44c7)      54,385   8,073.6    routed 55.05%, utilization check fails
   72 entries of 8 bits (7d7b251)      53,880   8,016.9    routed 54.88%, every check passes
   ==================================  =======  =========  =============================================

The 48-entry form loaded a head word in the cycle in which its FIFO read
was flagged, but the flag leads the read data by a cycle, so the words were
wrong and every camera stalled. The 64-entry form passed a fully cropped
word in one cycle instead of four. It kept the line period at exactly
32,000 cycles from the third workload line on, and a probe bound into the
stitcher found no cycle in which the row buffer waited for a pixel after
the first line, but the camera 0 line starts of the first interval fell one
``px_clk`` period apart from the rest, so the workload read 32,002 cycles a
line against the goal of 32,000. The 80-entry form of 89f44c7 read 32,000
and met ``line_rate``, but its layout filled 55.05% of the core.

The 32-entry queue of release 2.0 lost cycles from an overlap of 122, at
which 31 entries hold 124 cycles of work, so the gap at a seam is about
``O + 6`` cycles, 260 at the largest overlap of 254. At 72 entries
selection stops at 71, 284 cycles at four cycles a pixel, a margin of six
pixels. On 7d7b251 ``line_rate`` passed with these periods.

::

   line rate: seams 152,20,20, mean period from line 2 on 32000 core cycles
   line rate: seams 156,156,158, L 7722, camera 0 line periods 30136 30888 30888 30888 30888 30888 core cycles
   line rate: seams 254,254,254, L 7430, camera 0 line periods 28968 29720 29720 29720 29720 29720 core cycles
   line rate: 0 misses over 6 seam settings

3. Layout
=========

``make backend`` at seven threads on cores 0 to 6 took about 3 minutes
from synthesis to GDS, followed by the views, the pictures and the own
layout checks. Placement met setup with 68.7 ps to spare at SS, and
detailed routing ended with no violation.

.. table:: Routed layouts, router's timer, against release 2.0

   ================================  ==============  ===============  ==============
   Figure                            release 2.0     89f44c7 (80)     7d7b251 (72)
   ================================  ==============  ===============  ==============
   setup, func, SS                   +45.3 ps        +21.3 ps         +67.1 ps
   hold, worst (FF)                  +7.6 ps         +10.6 ps         +9.7 ps
   detailed-route violations         0               0                0
   standard cells routed             9,759.8 um2     9,976.3 um2      9,896.2 um2
   utilization of the core           54.59%          55.05% (fails)   54.88%
   core_clk insertion, SS            337.3 ps        not judged       336.1 ps
   core_clk skew                     24.0 ps         not judged       19.5 ps
   hold buffers                      5.10%           4.89%            4.68%
   SLVT cells                        2.78%           2.13%            2.47%
   ================================  ==============  ===============  ==============

The release 2.0 column gives run 17's router figures and run 24's checks.
The clock check first ran before ``make extract`` and read the router's
extraction (331.7 ps, skew 19.3 ps). The figures above are those of the
same check on the flow's extraction, which equals the sign-off's (run 32),
as the specification defines the budget (section 9).
The router's setup figure times gate inputs on one signal as switching
together (run 26), and the sign-off's figures are those of run 32. The
congestion map peaks at 1.39 with 783 gcells over 90%, like that of release
2.0, and the layout picture shows the same zones.

4. Not run here
===============

The idle-power, reset-state, scan and equivalence checks of ``make checks``
were not run on this layout here; the sign-off's planted faults run the
idle-power, reset-state and scan checks in run 32. ``make
timing_evidence`` needs a whole sign-off of the layout and was not run.
