.. ==========================================================================
.. specification.rst   Alnasl-DSE block specification and plan
.. ==========================================================================

==========================================
Alnasl-DSE Streaming Defect Segmenter
==========================================

1. Design
=========

Alnasl-DSE is the streaming defect segmenter of a four-camera web-inspection
processor. It takes four line-scan camera streams, corrects each camera pixel
for dark offset and gain, stitches the four camera lines into one line of up
to 8,000 pixels, scores every pixel with a small INT8 network, thresholds and
cleans the scores into a defect mask, and merges the mask, line by line, into
blobs. Each closed blob leaves the block as one 128-bit descriptor on an
AXI4-Stream port. Software programs the block through a daisy-chained
register ring.

The block is one flat ASAP7 level named ``alnasl_dse`` with a 1.0 GHz core
clock, about 50,000 standard cells and 21 SRAM macros. Ports, registers and
the ring protocol are given in the interface specification (doc/interface.rst).
This document gives the function bit-exactly, the pipeline, memories, clocks,
resets, floorplan and budgets. The Python reference model in model/ follows
this document, and the testbench checks the RTL against it.

1.1 Throughput
--------------

The encoder produces one scored pixel every ``P`` core cycles, where
``P = ceil(152 / MAC_COLUMNS)``. A stitched line of ``L`` pixels (section
3.5) takes ``P x L`` cycles at every seam setting, since the pixel queue
covers the seams (section 3.6), as long as the run queue does not stall the
encoder (section 8.1). Release 2.0 is the 40-column grade, so ``P`` is 4,
and a line of 8,000 pixels takes exactly 32,000 cycles, which is 31,250
lines/s at 1.0 GHz. The workload run of the testbench measures the core
cycles between the starts of consecutive lines in steady state and prints
``FIGURE line_cycles N``.

``MAC_COLUMNS`` is 40 by design, and the RTL also supports 32, the design
value of releases 1.0 and 1.1, where ``P`` is 5 and a line of 8,000 pixels
takes 40,000 cycles. The columns are grouped into adder trees of eight, and the network
needs 19 tree cycles a pixel (section 5.3), so
``P = ceil(19 / (MAC_COLUMNS / 8))``, which equals ``ceil(152 / MAC_COLUMNS)``
for both values. Forty columns take 320 bits of weights a cycle, more than
the 256-bit weight macro gives, so the columns read their weights from a
register file that holds a copy of the recipe (section 5.3). Both values
read the weight table in the layout of release 1.x (section 5.2). Release
1.x also allowed 24 columns, for which its table held tree cycle ``q`` in
word ``floor(q / 3)`` rather than ``floor(q / 4)``, so 24 columns are no
longer supported.

Against release 1.x, the 40-column grade adds one adder tree with its eight
columns and requantizer and the 1,216 flops of the weight register file, and
the weight macro is no longer read in every cycle.

The first synthesis of the 40-column RTL gives 53,030 standard cells, against
the 50,000 of the plan and the 44,773 of 32 columns (run 17). The grade
therefore lies 6% above the planned size, nearer to it than 32 columns, 10%
below. Its cells by unit are listed below, each gate counted with the unit
whose registers or SRAMs its fan-in cone reaches first.

.. table:: Synthesized cells by unit

   ================  ============  ============  ========
   Unit              32 columns    40 columns    Change
   ================  ============  ============  ========
   encoder           14,780        22,076        +7,296
   blob_merger       8,053         8,089         +36
   cleanup           6,655         6,728         +73
   desc_out          4,001         4,042         +41
   stitcher          2,123         2,746         +623
   row_buffer        2,441         2,570         +129
   reg_bank          2,430         2,459         +29
   ffc               1,259         1,289         +30
   ring_node         461           461           0
   cam_fifo (x4)     1,089         1,093         +4
   cam_rx (x4)       843           849           +6
   idle_control      126           136           +10
   clock_reset       91            90            -1
   ports only        421           402           -19
   total             44,773        53,030        +8,257
   ================  ============  ============  ========

The encoder's growth is the fifth tree with its columns and requantizer, the
register file and each column's weight register with its select. The
stitcher's is its pixel queue, which had 32 entries in that synthesis
against 16 in release 1.x and now has 72 (section 3.6).

1.2 RTL freeze
--------------

The RTL of release 2.0 is frozen at commit 91ad199. Any later change to
rtl/ needs a reason from a report, a review or a failing test, which its
run record gives. The frozen RTL's synthesis and the outline that the
54% 3:2 rule gives it measure as listed below (run 17).

.. table:: Area at the 2.0 RTL freeze

   ==========================================  ====================
   Item                                        Value
   ==========================================  ====================
   standard cells after synthesis              53,030, 7,862.5 um2
   SRAM macros                                 21, 15,706.2 um2
   core, 3:2 at 54% utilization                265.68 x 177.12 um
   die with its margins                        270.00 x 181.44 um
   die area                                    48,988.8 um2
   ==========================================  ====================

The locked limits bound the die area at 48,989 um2 as a goal, so
that the outline of the freeze cannot grow unnoticed.

Release 1.x was frozen at commit f32297c at 32 columns (runs 09 and 10),
with 44,773 cells of 6,606.2 um2 and a die of 263.52 x 177.12 um
(46,674.7 um2), which its commits keep with their own limits.

1.3 Releases and ECOs
---------------------

Each release is built and signed off from its own commit, as the release
history gives. Release 1.1 was an ECO on the routed 1.0
layout, which put delay buffers in front of the endpoints short of hold
(run 12) and changed no function, with a sign-off configuration of its own
and a ``[frozen]`` table that started at the 1.0 layout. Main builds the
40-column layout, which signoff/alnasl_dse.toml signs off (run 24). The hold ECO
stage (``make eco``) stays, to mend the last hold misses of a routed layout
in a scripted stage, and writes its own database, GDS and views.

2. Units and data flow
======================

Data flows west to east through the units below. Each unit is one module in
its own file under rtl/.

.. table:: Units in data-flow order

   ==============  ===========  =================================================  =========================
   Unit            Clock        Function                                           Macros
   ==============  ===========  =================================================  =========================
   cam_rx (x4)     px_clk       port register, line framing, line tag              none
   cam_fifo (x4)   px to core   two-clock FIFO with Gray pointers                  fakeregfile_32x46 (x4)
   ffc             core front   dark offset and gain tables, correction            fakeram_256x128 (x4)
   stitcher        core front   line alignment, crop and blend, pixel queue        none
   row_buffer      core encode  two stored lines, 3x3 window former                fakeram_256x64 (x8)
   encoder         core encode  weight register file, MAC trees, requantization    fakeram7_64x256
   cleanup         core encode  threshold, k-of-9 filter, runs, run queue          none
   blob_merger     core blob    label merge, blob records, close and emit          fakeram7_256x34 (x2),
                                                                                   fakeram7_256x32,
                                                                                   fakeram_256x128
   desc_out        core to fab  eight-entry descriptor FIFO, port register         none
   ring_node       ring_clk     ring packets, request and acknowledge crossing     none
   reg_bank        core         registers, commands, table access                  none
   clock_reset     all          test clock muxes, root gates, reset synchronizers  none
   idle_control    core         root gate enables and wake requests                none
   ==============  ===========  =================================================  =========================

The three gated branches of ``core_clk`` are called front, encode and blob in
this document. Control, crossings and ``desc_out``'s write side run on the
ungated branch.

3. Line input
=============

3.1 Camera receiver
-------------------

Each camera delivers 2,048 pixels a line as 512 beats of four pixels, pixel
0 of a beat in bits 7:0. ``camN_sol`` marks the first beat of a line and
``camN_eol`` the last. A beat transfers on a rising ``px_clk`` edge at which
``camN_valid`` and ``camN_ready`` are both high. ``camN_ready`` comes from a
flip-flop.

The receiver keeps every line that it writes into the FIFO exactly 512 beats
long, with beat indices 0 to 511. The rules are listed below.

.. table:: Receiver framing rules

   ==================================  ============================================================
   Case                                Action
   ==================================  ============================================================
   beat without sol outside a line     discarded
   beat with sol outside a line        starts a line at index 0, line tag incremented
   beat at index 1 to 510 without eol  written
   beat at index 511 with eol          written, line ends
   eol at index below 511              beat written, then zero beats written up to index 511
                                       with ``camN_ready`` low, framing error
   no eol at index 511                 beat written, line ends, beats discarded up to the next
                                       sol, framing error
   sol at index above 0                zero beats written from that index up to 511 with
                                       ``camN_ready`` low, then the sol beat starts a new line,
                                       framing error
   ==================================  ============================================================

The rule for sol at an index above 0 comes first, also at index 511 and where
eol is set as well, so such a beat ends the line in progress with a framing
error and then starts a new one. Where the beat carries eol, the new line is
padded from index 1 under the eol rule, with a framing error of its own.

A framing error sets the error bit in the FIFO word of index 511 of that
line. The stitcher counts it in ``FRAMING_ERRORS`` when it reads that word,
also where the line is discarded. The line tag is a 3-bit count of the sol beats that the receiver has
accepted since ``px_rst_n``. A core reset does not clear it. While the FIFO
is in reset from either side, ``camN_ready`` is low, and after the FIFO's
reset ends the receiver discards beats up to the next sol.

3.2 Camera FIFO
---------------

Each camera has a 32-word FIFO in a ``fakeregfile_32x46`` macro, written on
``px_clk`` and read on the front branch of ``core_clk``. The pointers are
6-bit Gray counts, each passed through a two-flop synchronizer. The word
format is given in the following table.

.. table:: Camera FIFO word

   =======  ===========  =====================================================
   Bits     Field        Meaning
   =======  ===========  =====================================================
   31:0     pixels       four pixels, pixel 0 in bits 7:0
   40:32    index        beat index in the line, 0 to 511
   43:41    tag          line tag
   44       error        framing error in this line (index 511 only)
   45       reserved     0
   =======  ===========  =====================================================

``camN_ready`` is high only when the write side can take at least the beats
that may still arrive before the receiver sees its own deassertion.

3.3 Line alignment
------------------

The stitcher reads the cameras in order, camera 0 first, and consumes one
whole line from each. At the start of a stitched line it waits until all
four FIFOs hold a word of index 0 at their heads, and compares their tags.
With ``t0`` the tag of camera 0 and ``d_c = (t_c - t0) mod 8``, camera ``c``
is ahead where ``d_c`` is 1 to 3. The target tag is ``t0`` plus the largest
``d_c`` of the cameras that are ahead, or ``t0`` where none is. Every camera
whose head tag differs from the target has its head line (512 words)
discarded and counted in ``LINES_DISCARDED``. The comparison is repeated until
all four tags agree. A word of index other than 0 at a line start is
discarded without count.

While ``ENABLE`` is low the stitcher keeps reading whole lines and discards
them, so that the cameras are not held off. Such lines are not counted.

3.4 Flat-field correction
-------------------------

Each camera's 2,048 pixel corrections sit in one ``fakeram_256x128`` table,
eight pixels a word. Camera pixel ``p`` uses word ``p / 8`` and lane
``j = p mod 8``, whose bits ``16j+7:16j`` hold the dark offset ``d`` and bits
``16j+15:16j+8`` the gain ``g`` (unsigned, 128 is unity). The corrected pixel
is

``v = clamp(((raw - d) * g + 64) >>> 7, 0, 255)``

where ``raw - d`` is a signed 9-bit value and ``>>>`` is an arithmetic shift
(floor division by 128).

3.5 Crop and blend
------------------

Seam ``s`` (0 to 2) lies between camera ``s`` and camera ``s+1``. Its overlap
``O_s`` is the number of pixels that both cameras see. ``O_s`` is taken from
``SEAMn`` as an even number from 8 to 254 (section 5 of the interface
specification). With ``h_s = (O_s - 8) / 2``, the stitched line is the
concatenation of the segments below, where ``v_c[p]`` is camera ``c``'s
corrected pixel ``p``.

.. table:: Stitched line segments

   ========  ==================================================================
   Segment   Pixels
   ========  ==================================================================
   seg 0     ``v_0[0]`` to ``v_0[2047 - O_0 + h_0]``
   blend 0   for ``j`` 0 to 7, ``(v_0[2048 - O_0 + h_0 + j] * (15 - 2j) +
             v_1[h_0 + j] * (2j + 1) + 8) >> 4``
   seg 1     ``v_1[h_0 + 8]`` to ``v_1[2047 - O_1 + h_1]``
   blend 1   as blend 0 with cameras 1 and 2 and ``O_1``, ``h_1``
   seg 2     ``v_2[h_1 + 8]`` to ``v_2[2047 - O_2 + h_2]``
   blend 2   as blend 0 with cameras 2 and 3 and ``O_2``, ``h_2``
   seg 3     ``v_3[h_2 + 8]`` to ``v_3[2047]``
   ========  ==================================================================

The stitched length is ``8192 - O_0 - O_1 - O_2``. Where that exceeds 8,000,
pixels from index 8,000 on are dropped, so the line length is
``L = min(8000, 8192 - O_0 - O_1 - O_2)``. With all overlaps at 64 the line
is exactly 8,000 pixels. Camera pixels not named in the table are cropped.

3.6 Pixel queue
---------------

The stitcher writes stitched pixels into a 72-entry queue in flip-flops, one
pixel a cycle in bursts. Each entry holds a pixel value. A line is far longer
than the queue, so the queue holds at most one line start, and its place in
the queue and its flush flag are kept once beside the entries. The read and
write pointers wrap at 72, and a level count tells a full queue from an
empty one. A flush command (section 7.4) is placed in the stream at the next
stitched-line boundary as a flush line of ``L`` entries with pixel value 0,
whose first entry carries the flush flag. The encoder reads one entry every
``P`` cycles.

The stitcher steps through the camera pixels one a cycle, cropped ones
included, so a seam of overlap ``O`` gives no stitched pixel for about
``O + 6`` cycles. The 32-entry queue of release 2.0 ran dry from an overlap
of 122. At the largest overlap of 254 the gap is about 260 cycles, in which
the encoder takes 65 pixels at ``P = 4`` and 52 at ``P = 5``. Selection
stops at 71 entries in the correction pipeline and the queue, which cover
284 and 355 cycles. The depth is the smallest with a margin of about six
pixels, since the core may not grow (section 16.1).

4. Row buffer and window
========================

The row buffer keeps the two previous stitched lines in eight
``fakeram_256x64`` banks, eight pixels a word (pixel ``8w + j`` in bits
``8j+7:8j`` of word ``w``). Banks 0 to 3 hold one line and banks 4 to 7 the
other, and word ``w`` of a line lies in bank ``base + w / 256`` at address
``w mod 256``. Stitched line ``n`` is written into the bank group that held
line ``n - 2``, each word after it has been read for the window.

The window for the pixel at column ``x`` of line ``y`` is

``x_i = R[y - 1 + i / 3][x - 1 + i mod 3]`` for ``i`` 0 to 8

where ``R[r][c]`` is the stitched pixel, or 0 (padding) where ``c`` lies
outside 0 to ``L - 1`` or line ``r`` is unwritten. A line is unwritten when it
was received before the last core reset, pipeline enable or flush, or is the
bottom padding line of a flush. Line ``y`` is scored when line ``y + 1``
arrives, and only where line ``y`` itself is written. So the first line after
a reset, enable or flush produces no scored line, and the next one is scored
with top padding.

Stitched lines are numbered from 0 at each core reset and pipeline enable,
16 bits wide, wrapping. A flush line takes no number. The scored line number
``y`` is the number of its centre line.

5. Encoder
==========

5.1 Network
-----------

The network has three layers. All weights are signed 8-bit values, pixels
and hidden activations unsigned 8-bit values.

.. table:: Network layers

   =======  ==============  ======================================================  =====
   Layer    Shape           Output                                                  MACs
   =======  ==============  ======================================================  =====
   1        3x3, 1 to 8     ``h1[k] = clamp((a1[k] >>> s1) + b1[k], 0, 255)``       72
   2        1x1, 8 to 8     ``h2[k] = clamp((a2[k] >>> s2) + b2[k], 0, 255)``       64
   3        1x1, 8 to 2     ``o[k] = clamp((a3[k] >>> s3) + b3[k], -2048, 2047)``   16
   =======  ==============  ======================================================  =====

with ``a1[k] = sum_i w1[k][i] * x_i`` over the nine window pixels,
``a2[k] = sum_i w2[k][i] * h1[i]`` and ``a3[k] = sum_i w3[k][i] * h2[i]``.
The pixel score is ``o[1] - o[0]``, a signed 13-bit value.

A product is at most 255 x 128 in magnitude, so it fits a signed 17-bit
value, and nine products fit a signed 20-bit accumulator. Each shift
``s1``, ``s2``, ``s3`` is 0 to 15, and each bias is a signed 12-bit value
added after the shift.

5.2 Recipes
-----------

The ``fakeram7_64x256`` weight table holds eight recipes of eight words.
Recipe ``r`` keeps its five weight words ``k`` = 0 to 4 at address ``8r + k``
and its constants word at ``8r + 7``, and words 5 and 6 are not used. Tree
cycle ``q`` (section 5.3) takes its eight weights from word ``floor(q / 4)``,
column ``i`` from bits ``8(8(q mod 4) + i) + 7 : 8(8(q mod 4) + i)``, which
is the layout of release 1.x at 32 columns. The constants word is laid out
as follows.

.. table:: Constants word

   ==========  ===========  ============================
   Bits        Field        Format
   ==========  ===========  ============================
   95:0        b1[0..7]     12 bits each, b1[k] at 12k
   191:96      b2[0..7]     12 bits each, b2[k] at 96+12k
   203:192     b3[0]        12 bits signed
   215:204     b3[1]        12 bits signed
   219:216     s1           4 bits
   223:220     s2           4 bits
   227:224     s3           4 bits
   255:228     reserved     ignored
   ==========  ===========  ============================

The encoder scores from a copy of the selected recipe, with the weight words
in the weight register file (section 5.3) and the constants word in
registers. A copy reads words 0 to 4 and then word 7 on six consecutive
cycles. Each weight word enters the file two cycles after its read, and the
constants registers load in the cycle after the data of word 7 arrives, so a
copy takes 8 cycles. Apart from copies, the weight table is read only by
ring accesses and is otherwise idle. A copy is made at each of the events
below, before the next scored pixel.

.. table:: Recipe copies

   ========================================================  ============
   Event                                                     Words read
   ========================================================  ============
   pipeline enable                                           0 to 4, 7
   recipe change (section 5.4)                               0 to 4, 7
   table write to word 0 to 4 or 7 of the selected recipe    0 to 4, 7
   core reset                                                7
   ========================================================  ============

A core reset alone copies only the constants word, as in release 1.x, so the
encode gate closes after a reset at the edge given in section 10. ``ENABLE``
is low after a reset, and no line is scored before the next pipeline enable,
which copies the whole recipe. ``STATUS.RECIPE_PENDING`` is high from a
recipe change or such a table write until its copy has started.

5.3 Slot map
------------

The ``MAC_COLUMNS`` columns form ``G = MAC_COLUMNS / 8`` adder trees of
eight columns. A slot of ``P`` cycles gives ``G * P`` tree cycles, numbered
``q = G * c + g`` for cycle ``c`` of the slot and tree ``g``. The work of a
tree cycle is fixed by ``q`` as shown below.

.. table:: Tree cycle assignment

   ============  ==============================  ===========================  ===========================
   q             Work                            Column i input               Weight
   ============  ==============================  ===========================  ===========================
   0 to 7        layer 1, output ``k = q``       window pixel ``x_i``         ``w1[k][i]``
   8             layer 1, input 8 of all         window pixel ``x_8``         ``w1[i][8]``, product goes
                 outputs                                                      to output ``i`` unsummed
   9 to 16       layer 2, output ``k = q - 9``   ``h1[i]``                    ``w2[k][i]``
   17, 18        layer 3, output ``k = q - 17``  ``h2[i]``                    ``w3[k][i]``
   19 and up     none                            0                            0
   ============  ==============================  ===========================  ===========================

At 40 columns a slot has 20 tree cycles, mapped as listed below. Lane ``l``
of a weight word is its bits ``64l + 63 : 64l``, and tree cycle 19 does
nothing.

.. table:: Slot map at 40 columns

   =====  ====  ==  ==================================  ====  ====
   Cycle  Tree  q   Work                                Word  Lane
   =====  ====  ==  ==================================  ====  ====
   0      0     0   layer 1, output 0                   0     0
   0      1     1   layer 1, output 1                   0     1
   0      2     2   layer 1, output 2                   0     2
   0      3     3   layer 1, output 3                   0     3
   0      4     4   layer 1, output 4                   1     0
   1      0     5   layer 1, output 5                   1     1
   1      1     6   layer 1, output 6                   1     2
   1      2     7   layer 1, output 7                   1     3
   1      3     8   layer 1, input 8 of all outputs     2     0
   1      4     9   layer 2, output 0                   2     1
   2      0     10  layer 2, output 1                   2     2
   2      1     11  layer 2, output 2                   2     3
   2      2     12  layer 2, output 3                   3     0
   2      3     13  layer 2, output 4                   3     1
   2      4     14  layer 2, output 5                   3     2
   3      0     15  layer 2, output 6                   3     3
   3      1     16  layer 2, output 7                   4     0
   3      2     17  layer 3, output 0                   4     1
   3      3     18  layer 3, output 1                   4     2
   3      4     19  none                                4     3
   =====  ====  ==  ==================================  ====  ====

In one slot the columns work on three pixels: layer 1 of the newest, layer 2
of an older one and layer 3 of a still older one. A pixel runs layer 1 in
its own slot, layer 2 ``LAYER2_SLOTS`` slots later and layer 3
``LAYER3_SLOTS`` slots after that. Each distance is the smallest number of
whole slots that puts the first operand read of a layer after the last
result write of the layer before. Hidden values are kept in two banks
selected by the parity of the writing slot, and each bank is read before the
pixel two slots later writes it again. The score of a pixel leaves the
encoder ``SCORE_DELAY = (LAYER2_SLOTS + LAYER3_SLOTS) * P + floor(18 / G) + 11``
cycles after its window was taken. The figures of both column counts are
listed below.

.. table:: Encoder timing

   ===========  ==  ==  ============  ============  ===========  ===========
   MAC_COLUMNS  G   P   LAYER2_SLOTS  LAYER3_SLOTS  SCORE_DELAY  Line cycles
   ===========  ==  ==  ============  ============  ===========  ===========
   40           5   4   3             3             38           32,000
   32           4   5   2             2             35           40,000
   ===========  ==  ==  ============  ============  ===========  ===========

The products of a tree are summed by a balanced adder tree, the structure
that the reference on design for polynomial formal verification (section
III.D) recommends for formal tractability. Products are registered before the
trees.

The weight register file holds the 19 tree cycles of the selected recipe,
64 bits each, in 1,216 flops. A copy writes word ``k`` into tree cycles
``4k`` to ``4k + 3``, and the file changes only during a copy, which runs
only while the pipeline is empty. The file is split by tree, and tree ``g``
holds tree cycles ``g``, ``g + G``, ``g + 2G`` and so on, as listed below
for 40 columns. At 32 columns trees 0 to 2 hold five tree cycles and tree 3
holds four.

.. table:: Weight register file at 40 columns

   ====  ===============  ====
   Tree  Tree cycles      Bits
   ====  ===============  ====
   0     0, 5, 10, 15     256
   1     1, 6, 11, 16     256
   2     2, 7, 12, 17     256
   3     3, 8, 13, 18     256
   4     4, 9, 14         192
   ====  ===============  ====

Each column has its own 8-bit weight register. It is loaded in every cycle
from a select among the tree cycles of its tree, four-way at 40 columns, and
takes the weight of the tree cycle whose operand the column registers at the
same edge. A tree cycle beyond 18 loads 0.

5.4 Recipe change
-----------------

``CONTROL.RECIPE`` is sampled at the start of each scored line. Where it has
changed, the encoder lets the old recipe finish layer 3 of the previous
line's last pixel, copies the new recipe (section 5.2), and then starts the
line. At 40 columns that line starts 48 cycles (12 slots) late, because the
last pixel leaves the pipeline 41 cycles after its window was taken, the
copy takes 8 cycles and the first window waits for the next slot. At 32
columns the delay is 40 cycles, against 35 in release 1.x, whose copy read
the constants word alone. Only that line is delayed. A table access waits
for the same drain, and a write to the selected recipe adds a copy.

6. Cleanup and runs
===================

The raw mask bit of a pixel is ``score > THRESHOLD``, both signed 13-bit.
``THRESHOLD`` and ``CLEANUP_K`` are used as they stand when each pixel is
cleaned, and ``HEIGHT_LIMIT`` as it stands at each line end. A write to them
between lines therefore applies from the next scored line on.
The cleaned mask bit of pixel ``x`` is 1 where at least ``K`` of the raw mask
bits at ``x - 4`` to ``x + 4`` are 1, counting positions outside the line as
0. The count is an adder tree of nine bits followed by a compare with ``K``.
A defect along the web narrower than ``K`` pixels is removed, which is why
``K`` is programmable.

The nine-bit window moves one position at each score of a scored line.
After the last pixel of a line, four more steps shift in zero bits to bring
the last four pixels to the centre. At 40 columns the first score of the
next line can arrive in the fourth of these steps, so the window then holds
bits of two lines. Each bit therefore keeps the parity of its line, and a
centre counts only the bits of its own line. Positions beyond either end of
a line thus count as 0 without a cycle of their own. The line number and
flush flag of the centre come from two registers indexed by the same
parity. Lines are at least 7,430 pixels long (section 3.5), so no more than
two lines share the window.

A run is a maximal interval of cleaned mask bits that are 1 within one
scored line. It carries its first and last column and its peak score, the
largest score of its pixels. At most 256 runs of a line are kept, and later
runs of that line are dropped and counted in ``RUN_OVERFLOW``. Runs, line
ends and flush ends pass to the blob merger through the run queue (section
8.1).

7. Blob merger
==============

7.1 Records
-----------

The merger keeps up to 256 labels. Each label has a parent pointer in the
``fakeram7_256x32`` parent table and a blob record in the ``fakeram_256x128``
blob table. A label is a root where its parent is itself. A record holds
``x_min``, ``x_max``, ``y_min``, ``y_max``, ``area`` (24 bits, saturating)
and ``peak``. A record with an area of 0 is empty.

The runs of the current line and of the previous line, with their labels,
are kept in the two ``fakeram7_256x34`` run buffers, which swap at each line
end. A stored run holds its first column (13 bits), last column (13 bits)
and label (8 bits).

Two records ``A`` and ``B`` are merged at scored line ``y`` as follows. If one
is empty the result is the other. Otherwise ``x_min`` and ``peak`` take the
smaller and larger value, ``x_max`` the larger, ``area`` the saturated sum,
``y_max`` the larger of the two ``y_max`` values read as ``y - y_max``
distances (the smaller distance), and ``y_min`` the ``y_min`` with the larger
distance ``(y - y_min) mod 65536``. Heights are thereby correct across the
wrap of the line number. A run at line ``y`` gives the record
``{first, last, y, y, last - first + 1, peak}``.

7.2 Merging a line
------------------

The runs of scored line ``y`` are taken in column order. A previous-line run
``p`` touches run ``r`` where ``p.first <= r.last + 1`` and
``p.last + 1 >= r.first``, which is 8-connectivity.

- Where no previous run touches ``r``, a free label is allocated and its
  record set from ``r``. Where no label is free, ``r`` is dropped, is not
  stored and is counted in ``LABELS_EXHAUSTED``.
- Otherwise the roots of the touching runs' labels are found by following
  parent pointers. The first root in column order, ``L``, is kept. Every
  other distinct root ``R`` gets ``parent[R] = L``, and its record is merged
  into ``L``'s. The run's record is then merged into ``L``'s.
- The run is stored with label ``L``, and ``L`` is marked as seen in line
  ``y``.

A root lookup follows parent pointers one step at a time. The parent-table
address comes from a register, and the compare of the read label with its
address selects between the next step and the blob-table address within one
cycle. The parent table's address never comes back from its own read data
in the same cycle, so a step takes an issue cycle and a resolve cycle, and a
hit in the write buffer resolves in one. Unions wait in a
small write buffer, which every lookup checks, and are written in cycles
without a lookup.

7.3 Line end
------------

When the line-end entry of scored line ``y`` arrives, the merger works
through three passes, and the descriptors of the first two form one packet
whose last beat has ``desc_tlast`` set. A line end that emits nothing gives
no packet.

1. Close. For each stored run of line ``y - 1`` in column order, its root
   ``R`` is found. Where ``R`` was not seen in line ``y`` and is not yet
   closed, ``R`` is closed, and its record, if not empty, is emitted.
2. Rewrite and split. For each stored run of line ``y`` in column order, its
   label is replaced by its root ``R``. Where ``HEIGHT_LIMIT`` is not 0, the
   record of ``R`` is not empty, and ``(y - y_min + 1) mod 65536`` is at least
   ``HEIGHT_LIMIT``, the record is emitted with the split flag and made
   empty. The blob keeps its label and continues.
3. Free. Every closed label and every label that is not a root is freed, and
   the seen marks are cleared.

Non-root labels can be freed here because the rewrite has replaced every
reference to them, so one long blob holds one label.

7.4 Flush
---------

A flush (``COMMAND.FLUSH``) ends a coil. The stitcher places a flush line in
the stream at the next line boundary, the encoder scores the last written
line with bottom padding, and after that line's end the merger closes every
open blob in column order of the stored runs. Those descriptors carry the
flush flag and form one packet. All labels are then freed, both run buffers
are emptied, and both stored lines become unwritten. ``STATUS.FLUSH_BUSY`` is
high from the command until the last flush descriptor is in the descriptor
FIFO. The command itself is acknowledged on the ring as soon as it is
latched.

7.5 Pipeline enable
-------------------

At a pipeline enable the merger empties its tables without emitting
anything, and the number of open blobs (labels in use, including blobs whose
record a split has just emptied) is added to ``BLOBS_DISCARDED``. A flush
that finds no open blob emits no packet.
Software flushes before it clears ``ENABLE`` to avoid this.

8. Descriptor output
====================

Descriptors pass to the fab_clk domain through an eight-entry FIFO in
flip-flops with Gray pointers. The port register is loaded where
``desc_tready`` is high or ``desc_tvalid`` is low, and the FIFO is popped
where the register is loaded and the FIFO is not empty. ``desc_tready``
reaches only the load enable and the pop through a buffer tree, so a
handshake is seen in the cycle in which it happens. The descriptor format is
in the interface specification.

A reset of the FIFO, from ``fab_rst_n`` or ``core_rst_n``, keeps the write
pointer for the first eight core cycles of the reset and the read pointer
for the first sixteen ``fab_clk`` edges, and clears them after. No entry is
popped during the reset. At the end of the eighth core cycle the core side
takes its write pointer less the read pointer that has crossed as the count
for ``FAB_DISCARDS``. Both sides enter the reset within two edges of their
clocks after the same port edge, the core side 1 to 2 ns after it and the
fab side 1.25 to 2.5 ns after it. The read pointer of the last pop has
crossed at most 5.5 ns after the port edge, the count is taken at least 9 ns
after it, and the read pointer is cleared more than 20 ns after it. The
count thus holds every descriptor left in the FIFO and none that reached the
port register, as section 7 of the interface specification gives. A core
reset clears the counter, so only a fab reset adds to it.

While the merger cannot write a descriptor, it stops, the run queue fills,
the encoder stops, and the stall reaches the cameras through ``camN_ready``.
No descriptor is dropped in normal operation. A slot that the encoder loses
is never made up, so the run queue should let the encoder run without a
stall where a line has at most 64 runs and 16 descriptors and
``desc_tready`` is high in at least half of the ``fab_clk`` cycles. Section
8.1 derives the depth that this needs and the narrower condition that the
32-entry queue of the RTL meets.

8.1 Run queue
-------------

The encoder takes a window only while at least ``RUN_RESERVE`` entries of
the run queue are free, 13 at 40 columns and 12 at 32. At 40 columns the
pixels already taken are at most 10 in the encoder and 5 in the cleanup
ahead of their centre. A run closes at a cleared centre after a set one, or
at the last centre of its line, so these pixels can push at most 8 runs, a
line end and a flush end, and the queue never overflows.

Above the reserve, the queue holds what arrives while the merger is busy.
The merger takes no entry during a line end, whose cycles are counted below
from rtl/blob_merger.sv for 64 stored runs in each of lines ``y - 1`` and
``y``, 16 descriptors, and every root found in one parent read. Each further
parent read adds 2 cycles.

.. table:: Line end of scored line y

   ==========================================================  ======
   Step                                                        Cycles
   ==========================================================  ======
   line-end entry taken, change from close to rewrite          2
   close, 64 stored runs of line y - 1 at 9 cycles             576
   rewrite and split, 64 stored runs of line y at 10 cycles    640
   16 descriptors, 1 cycle for the first and 2 for each other  31
   end of the passes, last descriptor and free pass            4
   line end                                                    1,253
   ==========================================================  ======

The merger writes the descriptors of a packet at least 11 cycles apart,
and the last one at least 4 cycles after the one before. At half rate the
FIFO passes one to the port every 2.5 ns, so it never holds more than two
and the merger never waits for it. At ``P = 4`` the first run of line
``y + 1`` can enter the queue 19 cycles after the line-end entry, and
another every 8 cycles, because a run needs a set and a cleared centre. Up
to 155 runs could arrive during the line end, so all 64 runs of line
``y + 1`` may be waiting when it ends. Runs of line ``y`` may still be
queued as well where they came as a burst, because a run that touches two
stored runs and joins them takes 22 cycles (24 with a second parent read),
against 8 between runs. The entries needed are listed below, with a burst
of 64 such runs at 24 cycles in the last 128 pixels of line ``y``, counted
when the last run of line ``y + 1`` arrives.

.. table:: Run queue depth at 40 columns

   ===========================================================  =======
   Item                                                         Entries
   ===========================================================  =======
   runs of line y + 1 that arrive during the line end           64
   runs of line y still queued after a burst at its end         21
   line-end entry of line y                                     1
   reserve (``RUN_RESERVE``)                                    13
   entries needed                                               99
   depth, the next power of two                                 128
   ===========================================================  =======

A queue of 32 entries, as in release 1.x, leaves 19 above the reserve. It
stalls the encoder where more than 19 runs of line ``y + 1`` close during
the line end, which is within its first 310 pixels, and the same held at
``P = 5``, where up to 123 runs 10 cycles apart fit in a line end. The
condition above therefore needs a run queue of 128 entries, which keeps the
encoder running through bursts whose runs take up to 70 cycles each.

The RTL keeps the queue at 32 entries. An entry holds 57 bits, so 128
entries in flip-flops would add about 7,300 flops, a seventh of the block's
cells, and no macro is free to hold them. The encoder therefore does not
stall only where at most 19 runs of a line close in its first 310 pixels and
the merger keeps up with the runs of the rest of the line. The workload case
meets this and runs without an encoder stall (``line_cycles`` of 32,000).
The full condition is open, as finding D5 of the design review records.

Where more runs close early in a line, the loop between the queue and the
encoder sets the stall. ``run_room`` follows the queue 2 cycles late, and
the run that closes at centre ``c`` enters 42 cycles after the encoder took
the window of column ``c + 4``. The encoder therefore stops at the first slot
2 cycles after the 20th run has entered, and the windows that it took before
then still push every run that they close. After the line end the merger
takes a run that touches no stored run in 6 cycles, and the first one in 9
because it reads the first stored run of line ``y`` again. The encoder
resumes at the first slot 2 cycles after the merger has taken the run that
leaves 19 entries queued.

The testbench case ``queue_stall`` has 64 stored runs in each of lines 3 and
4 and 16 descriptors at the line end of line 4. Line 5 follows with 64 runs
of one pixel at columns 4 to 130, kept by ``CLEANUP_K`` of 5, none of which
touches a stored run. Its events are listed below, in core cycles after the
merger takes the line-end entry of line 4.

.. table:: Run queue stall of the queue_stall case

   ================================================================  =====
   Event                                                             Cycle
   ================================================================  =====
   first run of line 5 (centre 5) enters                             33
   20th run (centre 43) enters                                       185
   first slot refused, after the window of column 57                 187
   last run closed by the windows taken (centre 53), 25 queued       225
   line end over, first run of line 5 taken                          1,253
   sixth run taken, 19 queued                                        1,286
   encoder resumes with column 58                                    1,291
   ================================================================  =====

The encoder loses 1,291 - 187 = 1,104 cycles. The remaining 39 runs come
every 8 cycles and leave every 6, so it is not held again. The cameras are
sending line 6 when the encoder stops, and the stalled stitcher holds them
off through ``camN_ready``, so the start of line 7 at camera 0 comes 33,104
cycles after that of line 6.

The testbench measures the loss at the camera ports as the span from the
start of line 2 to that of line 8 at camera 0, less six lines of 32,000
cycles. Each start is seen on a ``px_clk`` edge, so the span is off by less
than one ``px_clk`` period, and the run fails outside 1,104 +- 8 cycles.
Run 22 measured 1,104 cycles (``FIGURE queue_stall_cycles``), with the
period from line 6 to line 7 at 33,096 cycles against 31,992 and 32,008 for
the others. The unstalled case ``line_end_tail`` measured -8 cycles over its
three steady lines in the same testbench and failed, as it must.

The worst case within the limits of section 8 puts all 64 runs of line
``y + 1`` in its first 128 columns, each joining two stored runs at 24
cycles, behind a line end of 1,253 cycles. The last slot that the encoder is
refused comes before the merger takes the 45th run, since the 64 runs less
45 leave 19 queued. Where it comes while the merger works on run ``j``, at
least ``19 + j`` runs have entered, so the encoder has taken column
``2j + 41``, which closes run ``19 + j``. Run ``j`` is taken
``1,253 + 24 (j - 1)`` cycles after the merger takes the line-end entry, and
column ``x`` would be taken ``4x - 45`` cycles after it without a stall.
The loss grows with ``j``, and for ``j`` of 45 the encoder resumes in the
slot at 2,311 with column 132, which it would have taken at 483. A line
therefore loses at most 1,828 cycles, and every further parent read of the
line end adds 2. The merger is idle again long before the next line end, so
each line can lose this once. No testbench case builds this worst case, so
its figure is derived only.

What a camera sees through ``camN_ready`` at 32 entries is listed below.

.. table:: Line period at the camera ports

   ===================================  ===============  ===============
   Item                                 No stall         Worst case
   ===================================  ===============  ===============
   core cycles a line                   32,000           33,828
   ``px_clk`` cycles a line (125 MHz)   4,000            4,228.5
   lines/s at the 1.0 GHz core clock    31,250           29,561
   ===================================  ===============  ===============

A camera sends its 512 beats of a line in 512 ``px_clk`` cycles and is held
off for the rest of the period, 3,716.5 cycles in the worst case.

8.2 Unit rates
--------------

At one score every four cycles each unit has the 32,000 cycles of a line.
The work of a line and the cycles that each unit needs for it at its own
highest rate are listed below, in core cycles except where a clock is named.

.. table:: Unit rates at 40 columns

   =======================  ==========================================  ==============  ===============
   Unit                     Work a line                                 Available       Used
   =======================  ==========================================  ==============  ===============
   cam_rx, cam_fifo (each)  512 beats                                   4,000 px_clk    512 px_clk
   ffc, stitcher            8,192 camera pixels, 8,000 queue entries    32,000          8,192 to 16,384
   row_buffer               8,000 windows, 1,000 word reads and writes  32,000          16,000
   encoder                  8,000 windows                               32,000          32,000
   cleanup                  8,004 window steps, 64 runs, one line end   32,000          8,004
   blob_merger              64 runs, one line end                       32,000          2,789
   desc_out, core side      16 descriptors                              32,000          32
   desc_out, port           16 beats at half rate                       25,600 fab_clk  32 fab_clk
   =======================  ==========================================  ==============  ===============

The stitcher reads one camera pixel a cycle, or as fast as a camera that it
has held off delivers its beats (four pixels every 8 ns), and 16,384 cycles
are four camera lines at that rate. Its gaps at the seams are covered by the
pixel queue (section 3.6). The row buffer takes a pixel at most
every second cycle, because its window register is its only buffer. The
merger's figure counts 64 runs at 24 cycles and the line end of section
8.1. The weight table has no work within a line, and the idle control
counts cycles rather than work, so neither depends on the rate.

9. Clocks
=========

The clocks are listed in the following table. Setup uncertainty is 3% of each
period and hold uncertainty is 10 ps, with 5% OCV at the SS corner (0.63 V,
100 C) and the FF corner.

.. table:: Clocks

   ============  ==========  ================================  ========================================
   Clock         Period      Source and entry                  Sinks
   ============  ==========  ================================  ========================================
   core_clk      1.000 ns    chip PLL, south edge              almost all flops, 21 macro clock pins
   px_clk        8.000 ns    camera receivers, west edge       cam_rx, FIFO write sides
   fab_clk       1.250 ns    SoC fabric, east edge             desc_out read side and port register
   ring_clk      10.000 ns   register ring, north edge         ring_node
   scan_clk      10.000 ns   tester, south edge                every flop in shift mode
   ============  ==========  ================================  ========================================

The four functional clocks are asynchronous to each other. Every crossing is
a two-flop synchronizer on a Gray pointer, a request toggle or an
acknowledge toggle, and the data that it qualifies is held while it
crosses. Each clock root has a test clock mux that selects ``scan_clk`` when
``test_mode`` is high.

The ``core_clk`` tree runs from the south port through the test mux and a
root buffer to three root clock gates near the die centre (front, encode and
blob) and one ungated branch. Synthesis adds no leaf clock gates, because
the equivalence check of this flow could not relate the registers behind
them to the RTL. The root gates do the idle gating of the pipeline. On the
ungated branches, the RTL places a leaf gate on each of the eight entries of
the descriptor FIFO and on each of the eight 32-bit lanes of the table
staging register, and on the fab_clk side one on the descriptor data
register. Each opens only for a write to its registers, which keep their
write enable as well, so that a gate held open changes no function. The
clock cells are LVT and the tree is routed on M5 and above to meet the
insertion limit of 350 ps.

The insertion limit of 350 ps binds the late arrival of ``core_clk`` at SS,
from the clock port to the latest flop or SRAM clock pin, without the
block's OCV derates and on the kit's extraction of the routed layout. The
chip derates the whole clock path in its own timing, the block's part
included, so the block's 5% late derate is not counted twice. The late
arrival is taken, not the midway figure of the skew and the port budgets,
because early and late differ by 15 ps at the latest pin through slew alone
and the chip's setup sees the late edge. The clock check prints this figure
as ``insertion``, with the midway figure beside it.

.. table:: Insertion budget of core_clk at SS

   =============================================  ==========  ================  ============
   Stage                                          Budget      Latest SRAM pin   Latest flop
   =============================================  ==========  ================  ============
   port to test mux                               30 ps       26.2 ps           26.2 ps
   test mux                                       35 ps       24.2 ps           24.2 ps
   root buffer and trunk                          90 ps       46.8 ps           43.5 ps
   root clock gate                                45 ps       28.1 ps           none
   buffer levels                                  80 ps       134.4 ps (3)      163.4 ps (5)
   leaf clock gate or SRAM clock buffer, wire     70 ps       77.6 ps           57.8 ps
   total                                          350 ps      337.3 ps          315.1 ps
   =============================================  ==========  ================  ============

The figures are the late arrivals at SS without derates, as the clock check
(``make check-clock-tree``) prints them on the parasitics that the sign-off
extracted in run 18 (``insertion 337.3 ps (midway 329.8 ps)``, skew 24.0 ps,
mean 289.4 ps). The
latest pin is the clock pin of row-buffer bank 7 on the north edge, behind
the encode gate, three buffer levels and its own SRAM clock buffer. The
latest flop is a register-bank staging lane on the ungated branch behind its
RTL leaf gate. That branch has no root gate, so its trunk takes five buffer
levels where a gated branch takes the root gate and three. The buffer levels
take more than their budget and the trunk less, because the three root gates
stay at the die centre beside each other and the branches run from there to
the edges of the larger core. Each SRAM clock pin hangs on a buffer of its
own beside the driver of the net feeding its nearest leaf, so that the long
wire to an SRAM loads no net of the tree.

The same pin reads 354.1 ps with the SDC's late derate and 329.8 ps midway
between early and late. Up to run 18 the clock check printed the midway
figure as the insertion (327.6 ps on the router's extraction, with 351.5 ps
as the derated late arrival), and this table gave 332.5 ps for the latest
flop of an earlier 40-column layout with the derate included. Both figures
are superseded by the definition above.

Macros whose read paths bind are clocked up to 60 ps early. The label
merge's path from the parent table to the blob-table address closes with the
parent table early and the blob table at or after the flops. Each offset is
written with its reason in the schedule file that the clock stage builds.
In the 40-column layout no read path binds. No path from an SRAM is among
the 25 worst ``core_clk`` setup paths at SS of run 18, whose worst, inside an
adder tree of the encoder, has 65.2 ps of slack, so the schedule file plans
no offset.

10. Idle gating
===============

The idle control closes a root gate after its unit and the queue in front of
it have been idle for 16 consecutive cycles. A gate opens, one cycle before
its unit acts, on any of the wake requests below, and stays open until the
work is done.

.. table:: Wake requests

   ========  ==================================================================
   Gate      Wake requests
   ========  ==================================================================
   front     a camera FIFO not empty, an FFC table access, a flush not yet
             placed in the pixel queue, a pipeline enable not yet taken
   encode    pixel queue not empty, encoder or cleanup busy, a weight table
             access, a pipeline enable, recipe change or recipe write not yet
             copied
   blob      run queue not empty, merger busy, a pipeline enable not yet taken
   ========  ==================================================================

All three gates are open for the whole of a core reset. Table accesses are
acknowledged on the ring only after the table has been written or read.
``STATUS`` shows which gates are open. In shift mode every clock gate is open
through its test enable, which ``scan_en`` drives.

The idle cycles are counted on ``core_clk`` from cycle 0, the last cycle in
which the gate has a wake request or the core reset holds it open. The gate
enable falls at the edge that ends cycle 16, which is the last edge of the
branch, because the gate latches the low enable in cycle 17. Counted in
core edges after a port event in functional operation, with edge 1 the
first core edge after it, cycle 0 of each gate ends and its enable falls as
follows.

.. table:: Closing edge of each gate after a port event

   ========  ==================================================  ============  ============
   Gate      Port event                                          Cycle 0 ends  Enable falls
   ========  ==================================================  ============  ============
   front     ``core_rst_n`` rises                                edge 4        edge 20
   encode    ``core_rst_n`` rises                                edge 9        edge 25
   blob      ``core_rst_n`` rises                                edge 4        edge 20
   front     ``px_clk`` edge that writes the last beat of a      edge 6        edge 22
             line into its camera FIFO, with ``ENABLE`` low
   ========  ==================================================  ============  ============

The core reset ends four edges after its port rises (two synchronizer
stages and two plain flops), and the encoder's wake request ends five
cycles later, once it has copied the constants word (section 5.2). A camera
beat is written into the FIFO one ``px_clk`` cycle after the edge that takes
it, and with ``ENABLE`` low the front has read and dropped the word by the
sixth core edge after the write. These counts are those of the RTL, where
no edge of another clock meets a core edge, and a synchronizer in silicon
can add one cycle to them. The testbench run
``idle,gate_timing,test_mode_entry`` reads ``STATUS`` in cycles 16 and 17
of each row.

11. Resets
==========

There are four resets, all active low and asynchronous at the ports. Each
asserts asynchronously into a two-flop synchronizer per receiving domain and
releases synchronously. Two plain flops follow each synchronizer, so
functional logic sees assertion and release on its own clock, and every
functional flop uses a synchronous reset. Each crossing resets on both of its
sides when either side's reset is asserted. The port registers of each
interface are reset only by that interface's reset.

Every reset must be held low for at least 50 ns with all clocks running. The
longest path that a reset must clear is a crossing into ``ring_clk``
(10 ns): two synchronizer stages, two plain stages and one cycle of effect
take five ring cycles. The effect of each reset alone on traffic in flight
is given in the interface specification.

12. Test
========

The block has full scan with 16 chains, none crossing a clock domain, so no
lockup latch is needed. Scan outputs are tied low in the RTL and gated by
``test_mode`` after stitching. In shift mode ``test_mode`` and ``scan_en``
are held high. Functional flops use synchronous resets because no ASAP7 scan
flop has an asynchronous one. Only the reset synchronizers have asynchronous
flops, and they are bypassed in test mode.

13. Memories
============

The 21 macros are listed below with the power assumed for them in the IR
analysis. The kit's Liberty for them is typical only, so timing through them
carries a 10% derate, and figures that rest on them are estimates.

.. table:: Macros

   ===================  =====  ===============  ========================  ==========
   Macro                Count  Size (um)        Role                      IR power
   ===================  =====  ===============  ========================  ==========
   fakeregfile_32x46    4      6.08 x 16.80     camera FIFOs              0.5 mW
   fakeram_256x128      4      16.72 x 84.00    flat-field tables         2.0 mW
   fakeram_256x64       8      16.72 x 42.00    row buffer banks          2.0 mW
   fakeram7_64x256      1      33.25 x 46.80    weights                   1.5 mW
   fakeram7_256x34      2      8.93 x 42.00     run buffers               2.0 mW
   fakeram7_256x32      1      8.36 x 42.00     parent table              2.0 mW
   fakeram_256x128      1      16.72 x 84.00    blob table                2.0 mW
   ===================  =====  ===============  ========================  ==========

Every macro has its pins on its west edge in M4, gives read data 218 ps
after the clock and needs 50 ps of setup and hold. All but the FIFO macro are
single port, and a read gives the word one cycle later. Every read is
registered right after the macro. The project writes its own simulation
models of all six macro types in macros/, because the kit has none for
``fakeregfile_32x46`` and ``fakeram7_64x256`` and its others OR a write into
the old word.

14. Instance names
==================

The floorplan and the constraints find macros and clock cells by the
instance paths below.

.. table:: Fixed instance paths

   ===================================  =====================================
   Path                                 Cell
   ===================================  =====================================
   u_cam_fifo_N/u_ram/u_macro           fakeregfile_32x46, N = 0 to 3
   u_ffc/u_table_N/u_macro              fakeram_256x128, N = 0 to 3
   u_row_buffer/u_bank_N/u_macro        fakeram_256x64, N = 0 to 7
   u_encoder/u_weights/u_macro          fakeram7_64x256
   u_blob_merger/u_runs_N/u_macro       fakeram7_256x34, N = 0 to 1
   u_blob_merger/u_parent/u_macro       fakeram7_256x32
   u_blob_merger/u_blobs/u_macro        fakeram_256x128
   u_clock_reset/u_mux_CLOCK/u_cell     test clock mux, CLOCK = core, px,
                                        fab, ring
   u_clock_reset/u_gate_GATE/u_cell     root clock gate, GATE = front,
                                        encode, blob
   ===================================  =====================================

15. Unit boundaries
===================

Inside the core domain the units talk through the signals below. A unit's
``clk`` is its branch of ``core_clk`` and its ``rst`` is the active-high
synchronous reset of its domain. Streams use valid and ready, with a transfer
on an edge where both are high. Events that another unit counts are one-cycle
pulses, and every counter lives in ``reg_bank`` on the ungated branch. A gated
unit reports busy for as long as any of its pulses or outputs can still
change, so its gate never closes on a pending pulse.

A gate opens one cycle after its enable rises, so a receiver on a gated
branch misses the edge at which its enable was still low. Each stream between
two gated branches therefore transfers only where the receiver's gate enable
is high, and the top masks both the stream's ready and its valid with that
enable. The transfer thus never relies on a stopped clock, and a root gate
held open changes no function.

Commands cross into gated units as toggles. ``reg_bank`` flips a request
toggle, the unit keeps a copy of the last toggle value that it has acted on,
and a difference between the two is the request and, for every toggle but
``row_restart_toggle``, a wake request for that unit's gate. This way a
command is never lost while a gate is closed. The row buffer acts on its
toggle only with a pixel, which opens the encode gate itself.

15.1 Configuration from reg_bank
--------------------------------

.. table:: Configuration and command signals

   =======================  =======  ====================  ================================================
   Signal                   Width    To                    Meaning
   =======================  =======  ====================  ================================================
   cfg_enable               1        stitcher              CONTROL.ENABLE
   cfg_recipe               3        encoder               CONTROL.RECIPE
   cfg_overlap_0 .. _2      8 each   stitcher              overlaps in use, ``max(8, SEAMn & 0xFE)``
   cfg_line_length          13       stitcher, row_buffer  L
   cfg_threshold            13       cleanup               THRESHOLD
   cfg_k                    4        cleanup               CLEANUP_K
   cfg_height_limit         16       blob_merger           HEIGHT_LIMIT
   front_restart_toggle     1        stitcher              flips at a pipeline enable where
                                                           front_restart_taken equals it
   row_restart_toggle       1        row_buffer            flips at a pipeline enable where
                                                           row_restart_taken equals it
   encode_restart_toggle    1        encoder               flips at a pipeline enable where
                                                           encode_restart_taken equals it
   blob_restart_toggle      1        blob_merger           flips at a pipeline enable where
                                                           blob_restart_taken equals it
   flush_toggle             1        stitcher              flips at each FLUSH accepted while no flush is
                                                           busy
   recipe_write_toggle      1        encoder               flips at each write of word 0 to 4 or 7 of the
                                                           selected recipe where
                                                           encode_recipe_write_taken equals it
   =======================  =======  ====================  ================================================

``idle_control`` also takes ``cfg_recipe``, whose change is a wake request
of the encode gate (section 10).

A pipeline enable is a rising edge of ``ENABLE``. The stitcher takes it at a
line boundary, after any flush that it owes, once the pixel queue and the
pipeline before it are empty. The row buffer takes it at the first pixel of
the next line or flush line, the encoder when it starts the recipe copy
before the next line, and the merger when it is idle, before its next run
queue entry. A second pipeline enable before a unit has taken the first
therefore joins it, and the unit restarts once. A write to the selected
recipe likewise joins a copy that the encoder has not yet started.

15.2 Table access
-----------------

``reg_bank`` reaches the FFC tables in ``ffc`` and the weight table in
``encoder`` by a four-phase handshake. It raises ``*_table_request`` with the
address, write flag and data held, the unit makes the access and raises
``*_table_acknowledge`` with the read word, ``reg_bank`` drops the request,
and the unit drops the acknowledge.

.. table:: Table access signals (prefix ``ffc_`` and ``weight_``)

   =====================  ==========  =========  =================================================
   Signal                 Direction   Width      Meaning
   =====================  ==========  =========  =================================================
   table_request          to unit     1          access wanted
   table_write            to unit     1          1 write, 0 read
   table_address          to unit     10 / 6     FFC: camera in 9:8, word in 7:0, weights: word
   table_write_data       to unit     128 / 256  whole word
   table_acknowledge      from unit   1          access done
   table_read_data        from unit   128 / 256  whole word, valid with the acknowledge
   =====================  ==========  =========  =================================================

15.3 Streams
------------

.. table:: Pixel stream from stitcher to encoder

   ===============  =========  ==========================================
   Signal           Width      Meaning
   ===============  =========  ==========================================
   pixel_valid      1          entry available
   pixel_ready      1          encoder takes it
   pixel_value      8          stitched pixel
   pixel_first      1          first pixel of a line
   pixel_flush      1          with pixel_first, a flush line
   ===============  =========  ==========================================

.. table:: Run stream from cleanup to blob_merger

   ===============  =========  ==========================================
   Signal           Width      Meaning
   ===============  =========  ==========================================
   run_valid        1          entry available
   run_ready        1          merger takes it
   run_kind         2          0 run, 1 line end, 2 flush end
   run_first        13         first column of a run
   run_last         13         last column of a run
   run_peak         13         peak score of a run, signed
   run_line         16         scored line number y, for every kind
   ===============  =========  ==========================================

A flush end follows the line end of the last line that the flush scores.
Where the flush scores no line, the flush end comes alone.

.. table:: Descriptor stream from blob_merger to desc_out

   ===============  =========  ==========================================
   Signal           Width      Meaning
   ===============  =========  ==========================================
   desc_valid       1          descriptor available
   desc_ready       1          FIFO has room and is out of reset
   desc_data        128        descriptor
   desc_last        1          last descriptor of a packet
   ===============  =========  ==========================================

15.4 Status and events
----------------------

.. table:: Status and event signals to reg_bank and idle_control

   ==========================  ===========  ========  ===============================================
   Signal                      From         Width     Meaning
   ==========================  ===========  ========  ===============================================
   fifo_not_empty              cam_fifo     4         read side holds a word (ungated)
   front_busy                  stitcher     1         reading, discarding or queue not empty
   front_active                stitcher     1         a line, line discard or flush line in progress,
                                                      or entries in the pixel queue or its pipeline
   front_restart_taken         stitcher     1         copy of front_restart_toggle acted on
   front_flush_taken           stitcher     1         copy of flush_toggle acted on
   row_restart_taken           row_buffer   1         copy of row_restart_toggle acted on
   encode_busy                 encoder      1         encoder or cleanup holds unfinished work
   encode_restart_taken        encoder      1         copy of encode_restart_toggle acted on
   encode_recipe_write_taken   encoder      1         copy of recipe_write_toggle acted on
   recipe_active               encoder      3         recipe in use
   blob_busy                   blob_merger  1         merger holds unfinished work
   blob_restart_taken          blob_merger  1         copy of blob_restart_toggle acted on
   flush_done_toggle           blob_merger  1         flips when a flush's last descriptor is queued
   lines_discarded_pulse       stitcher     1         LINES_DISCARDED event
   framing_error_pulse         stitcher     4         FRAMING_ERRORS event, one bit a camera
   line_scored_pulse           cleanup      1         LINE_COUNT event
   run_overflow_pulse          cleanup      1         RUN_OVERFLOW event
   labels_exhausted_pulse      blob_merger  1         LABELS_EXHAUSTED event
   split_pulse                 blob_merger  1         SPLITS event
   blobs_discarded_pulse       blob_merger  1         BLOBS_DISCARDED gains blobs_discarded_count
   blobs_discarded_count       blob_merger  9         number of open blobs emptied
   fab_discards_pulse          desc_out     1         FAB_DISCARDS gains fab_discards_count, eight
                                                      core cycles into a reset of the FIFO
   fab_discards_count          desc_out     4         descriptors left in the FIFO (section 8)
   ==========================  ===========  ========  ===============================================

``STATUS.FLUSH_BUSY`` is ``flush_toggle != flush_done_toggle``,
``STATUS.RECIPE_PENDING`` is ``cfg_recipe != recipe_active`` or
``recipe_write_toggle != encode_recipe_write_taken``, and ``STATUS.DRAINING`` is ``!cfg_enable`` with any of
``front_active``, ``encode_busy`` or ``blob_busy``.

16. Floorplan
=============

16.1 Core size
--------------

The core is a 3:2 rectangle at 54% utilization, counted as standard cells,
taps and macros over the core area. The utilization and the shape are the
same for every grade, and the die area follows from the frozen cells of each
grade. The floorplan stage derives the core from the synthesized netlist as
shown below, with the figures of release 1.x (run 10).

.. table:: Core size derivation

   ===========================================  ==============
   Item                                         Value
   ===========================================  ==============
   synthesized standard cells                   6,606.2 um2
   growth of flops into scan flops              about 820 um2
   allowance for taps, trees and repair         14%
   macros                                       15,706.2 um2
   core area at 54%                             about 44,800 um2
   rows (multiple of eight, 0.27 um each)       640
   core                                         259.20 x 172.80 um
   routed utilization                           53.66%
   ===========================================  ==============

Rows come in multiples of eight so that both core edges lie on the M4 track
grid and macro pins flush with them land on tracks. The core of the 2.0
freeze, 656 rows (265.68 x 177.12 um), is the largest that the die area goal
allows, so the floorplan stage never makes more rows and a larger netlist
fills that core more densely.

16.2 Zones
----------

The zones follow the data flow from west to east. The four FIFO macros stand
in a column near the west edge opposite their cameras. The four flat-field
tables take the south-west corner as two facing pairs, and the eight row
banks form one row of four facing pairs along the north edge, offset in x
from the flat-field group. The weight macro stands on the south edge with
its pins toward the MAC channel, and ``core_clk`` enters under that channel.
The blob table and the parent table face each other across the merge logic
at the south-east, with the run buffers back to back under the parent table
and a 14.06 um channel between the parent table and the first run buffer,
since both have pins up to their corners. The descriptor logic sits at the
east edge and the ring node near the middle of the north edge. No macro
group is taller than two thirds of the core, and macros stand flush with the
core edge or leave channels of at least 14.04 um.

16.3 Power grid
---------------

The grid is listed below. M8 and M9 carry only the mesh, and signals use M1
to M7.

.. table:: Power grid

   ==========  ===========  ===========  ==========================================
   Layer       Width        Pitch        Role
   ==========  ===========  ===========  ==========================================
   M1, M2      0.018 um     row          cell rails
   M5          0.120 um     10.8 um      straps, 4.0 um over macros, 2.0 um over
                                         the FIFO macros
   M6          0.288 um     10.8 um      straps, 2.4 um over the FIFO macros
   M7          0.544 um     21.6 um      straps, one more VSS strap over the FIFOs
   M8          1.600 um     25.0 um      mesh
   M9          1.600 um     25.0 um      mesh, fed at the bumps
   ==========  ===========  ===========  ==========================================

The supply bumps stand 50 um apart on each rail, and the IR analysis takes
each bump as a 16 um pad of nine source points on its M9 strap.

17. Testbench runs
==================

The testbench runs once for each entry of the bench in the design
description and once for each entry of the extra benches in the sign-off
settings. Each case starts from the four resets held together for 100 ns.
Core, ``px_clk`` and ``fab_clk`` run at their specified 1.0, 8.0 and 1.25 ns
in every run but ``test_mode``, where every domain runs on the 10 ns
``scan_clk``. A run may shorten ``ring_clk`` to 1 ns with
``+ring_period_ps=1000``, which cuts the table loading of a case tenfold.

The runs and their clock periods in ns are listed below.

.. table:: Testbench runs and clock periods

   =============================================  =====  =====  ======  =====  ===============================
   Run                                            Core   px     fab     Ring   Bench
   =============================================  =====  =====  ======  =====  ===============================
   ``workload``                                   1.0    8.0    1.25    10     design
   ``idle,gate_timing,test_mode_entry``           1.0    8.0    1.25    1      design
   ``seams,recipe``                               1.0    8.0    1.25    1      design
   ``blobs``                                      1.0    8.0    1.25    1      design
   ``labels``                                     1.0    8.0    1.25    1      design
   ``flush``                                      1.0    8.0    1.25    1      design
   ``framing``                                    1.0    8.0    1.25    1      design
   ``backpressure``                               1.0    8.0    1.25    1      design
   ``reset_sweep``                                1.0    8.0    1.25    10     design
   ``core_reset``                                 1.0    8.0    1.25    10     design
   ``resets``                                     1.0    8.0    1.25    10     design
   ``test_mode``                                  10     10     10      10     design
   ``blobs`` and ``flush``, gates held open       1.0    8.0    1.25    1      extra
   ``reset_rules``                                1.0    8.0    1.25    10     extra
   ``blobs`` with the comb packet timed           1.0    8.0    1.25    1      extra
   ``line_end_tail,flush_after_write``            1.0    8.0    1.25    1      extra
   ``queue_stall`` timed at the camera ports      1.0    8.0    1.25    1      extra
   ``ring_answers``                               1.0    8.0    1.25    10     extra
   ``fab_discards``                               1.0    8.0    1.25    10     extra
   =============================================  =====  =====  ======  =====  ===============================

The crossing into ``ring_clk`` sets the 50 ns minimum reset (section 11).
Every run whose resets meet that crossing with traffic or a ring access in
flight therefore runs ``ring_clk`` at 10 ns, and the runs at 1 ns test no
reset against it. Their resets are the one at the start of each case, the
fab reset of ``labels``, which does not reach the ring crossing, the core
resets of ``gate_timing``, whose ring access starts after the release, and
the resets around each change of ``test_mode``, with no access in flight.
