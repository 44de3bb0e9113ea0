.. ==========================================================================
.. interface.rst   Alnasl-DSE ports, registers and protocols
.. ==========================================================================

======================================
Alnasl-DSE Interface Specification
======================================

1. Ports
========

All ports of ``alnasl_dse`` are listed below. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF in the constraints. Every
minimum delay is 0 ns.

.. table:: Ports

   ========================  =====  ======  =========  ===================================
   Port                      Dir    Width   Clock      Budget outside the block
   ========================  =====  ======  =========  ===================================
   camN_data (N = 0 to 3)    in     32      px_clk     3.6 ns input delay
   camN_valid                in     1       px_clk     3.6 ns input delay
   camN_sol                  in     1       px_clk     3.6 ns input delay
   camN_eol                  in     1       px_clk     3.6 ns input delay
   camN_ready                out    1       px_clk     3.6 ns output delay
   px_clk, px_rst_n          in     1       none
   desc_tdata                out    128     fab_clk    625 ps output delay
   desc_tvalid               out    1       fab_clk    625 ps output delay
   desc_tlast                out    1       fab_clk    625 ps output delay
   desc_tready               in     1       fab_clk    625 ps input delay
   fab_clk, fab_rst_n        in     1       none
   ring_in_data              in     8       ring_clk   4.0 ns input delay
   ring_in_valid             in     1       ring_clk   4.0 ns input delay
   ring_out_data             out    8       ring_clk   4.0 ns output delay
   ring_out_valid            out    1       ring_clk   4.0 ns output delay
   ring_clk, ring_rst_n      in     1       none
   core_clk, core_rst_n      in     1       none
   scan_clk                  in     1       none
   scan_en                   in     1       scan_clk   5.0 ns in shift mode
   test_mode                 in     1       none       static
   scan_in                   in     16      scan_clk   5.0 ns in shift mode
   scan_out                  out    16      scan_clk   5.0 ns in shift mode
   ========================  =====  ======  =========  ===================================

Cameras enter on the west edge (camera 0 southmost), the descriptor stream
leaves on the east edge, the register ring is on the north edge, and
``core_clk``, ``core_rst_n`` and the test ports are on the south edge.
``test_mode`` is low in functional operation. ``scan_out`` is low whenever
``test_mode`` is low.

2. Camera interface
===================

Each camera is a valid and ready stream of 32-bit beats. A beat transfers at
a rising ``px_clk`` edge where ``camN_valid`` and ``camN_ready`` are both
high. Bits ``8j+7:8j`` hold pixel ``4b + j`` of beat ``b``. ``camN_sol`` is
high on beat 0 and ``camN_eol`` on beat 511 of a 2,048-pixel line. The
receiver's framing rules for malformed lines are in section 3.1 of the
specification.

The cameras are read one after another, so a camera can be held off by
``camN_ready`` for nearly a whole line (up to 1,920 of its 2,048 pixels). Each
camera receiver outside the block must hold one full line. ``camN_ready`` is
low from the third ``px_clk`` edge after ``px_rst_n`` or ``core_rst_n`` falls
until the FIFO has left reset on both sides. Beats taken up to that edge and
not yet read from the FIFO are discarded.

3. Descriptor stream
====================

``desc_tdata``, ``desc_tvalid`` and ``desc_tlast`` follow AXI4-Stream.
``desc_tvalid`` does not wait for ``desc_tready``, and once high it stays
high, with stable data, until the beat is taken. Each packet holds the
descriptors that one line end, or one flush, emits, and its last beat has
``desc_tlast`` set. The descriptor fields are listed below.

.. table:: Descriptor fields

   =========  ============  ================================================================
   Bits       Field         Meaning
   =========  ============  ================================================================
   12:0       x_min         first column of the blob
   15:13      reserved      0
   28:16      x_max         last column of the blob
   31:29      reserved      0
   47:32      y_min         first scored line of the record
   63:48      y_max         last scored line of the record
   87:64      area          pixel count, saturating at 16,777,215
   100:88     peak          largest pixel score, signed
   103:101    reserved      0
   104        split         the height limit was reached and the blob continues
   105        flush         closed by a flush
   106        abort         packet ended by a core reset, all other fields but count are 0
   111:107    reserved      0
   119:112    count         with abort, descriptors discarded, saturating at 255
   127:120    reserved      0
   =========  ============  ================================================================

4. Register ring
================

4.1 Packets
-----------

The ring carries packets of eight bytes on consecutive ``ring_clk`` cycles
with ``ring_in_valid`` high. A gap inside a packet discards it. The bytes
are given in the following table.

.. table:: Ring packet

   =====  =============================================================
   Byte   Content
   =====  =============================================================
   0      node address, 0x01 for this block
   1      bits 1:0 kind (0 read, 1 write, 2 response ok, 3 response
          error), bits 7:2 tag, returned unchanged
   2      register address bits 7:0
   3      register address bits 15:8
   4 - 7  data bits 7:0, 15:8, 23:16, 31:24
   =====  =============================================================

A packet whose node address is not 0x01, and every response packet, is
passed from ``ring_in`` to ``ring_out``, with one cycle of delay. A response
packet that carries node address 0x01 takes two cycles, because the node
learns from byte 1 that it is not a request to take off the ring. A read or
write packet addressed to the node is taken off the ring and answered by one
response packet with the same node address, tag and register address, and
with the read data (or, for a write, the written data) in bytes 4 to 7. An
error response carries data 0.

The ring master keeps one request outstanding at a time. The node sends its
response only after its input has been idle for one cycle. A packet that
arrives while the node holds a request or sends a response is discarded and
counted in ``RING_STATUS``, since only a master that breaks that rule can
cause it.

4.2 Access outcome
------------------

A request is answered with an error, and the access is not made, where any of
the following holds: the core half of the crossing is in reset or has not
left it, the address is not in the register map, a table or ``SEAMn`` is
written or a table read while ``ENABLE`` or ``STATUS.DRAINING`` is high, or a
table is accessed at an unaligned address. A refused table or seam access
also sets ``STATUS.REFUSED``. An ok response means that the access was made
exactly once. A write to a read-only register (``ID``, ``LINE_LENGTH``, the
counters and ``RING_STATUS``) is answered ok with the written data and
changes nothing, and a read of ``COMMAND`` is answered ok with data 0.
Where a core or ring reset hits an access in flight, the access is made at
most once and its response is an error or lost, never ok with data that the
reset cleared.

Address 0xFFFC is answered by the ring node itself, also while the core is
in reset.

5. Registers
============

Registers are 32 bits wide at word-aligned byte addresses. Bits not listed
read 0 and ignore writes. Counters saturate and are cleared by
``COMMAND.CLEAR_COUNTERS`` and by a core reset.

.. table:: Register map

   =======  ================  ======  ==========================================================
   Offset   Name              Access  Fields
   =======  ================  ======  ==========================================================
   0x0000   ID                RO      0x44534531
   0x0004   CONTROL           RW      0 ENABLE, 3:1 RECIPE
   0x0008   COMMAND           WO      0 FLUSH, 1 CLEAR_COUNTERS (write 1)
   0x000C   STATUS            RO/W1C  0 FLUSH_BUSY, 1 RECIPE_PENDING, 2 REFUSED (W1C),
                                      3 DRAINING, 4 FRONT_OPEN, 5 ENCODE_OPEN, 6 BLOB_OPEN
   0x0010   SEAM0             RW      7:0 overlap of seam 0, reset 64
   0x0014   SEAM1             RW      7:0 overlap of seam 1, reset 64
   0x0018   SEAM2             RW      7:0 overlap of seam 2, reset 64
   0x001C   THRESHOLD         RW      12:0 score threshold, signed, reset 0
   0x0020   CLEANUP_K         RW      3:0 K, reset 1
   0x0024   HEIGHT_LIMIT      RW      15:0 lines, 0 is no limit, reset 0
   0x0028   LINE_LENGTH       RO      12:0 stitched line length L
   0x002C   LINE_COUNT        RO      15:0 scored lines since reset or enable
   0x0030   RUN_OVERFLOW      RO      15:0 runs dropped beyond 256 a line
   0x0034   LABELS_EXHAUSTED  RO      15:0 runs dropped for want of a label
   0x0038   SPLITS            RO      15:0 descriptors emitted with the split flag
   0x003C   BLOBS_DISCARDED   RO      15:0 open blobs emptied at a pipeline enable
   0x0040   LINES_DISCARDED   RO      15:0 camera lines discarded by line alignment
   0x0044   FRAMING_ERRORS    RO      8 bits a camera, camera N in bits 8N+7:8N
   0x0048   FAB_DISCARDS      RO      15:0 descriptors discarded from the FIFO by a fab reset
   0x4000   FFC table         RW      camera N at 0x4000 + 0x1000 N, word w at + 16 w,
                                      lane j (bits 32j+31:32j) at + 4 j
   0x8000   weight table      RW      word w at 0x8000 + 32 w, lane j at + 4 j
   0xFFFC   RING_STATUS       RO      7:0 discarded packets, 8 core half in reset
   =======  ================  ======  ==========================================================

A ``SEAMn`` value is used as ``max(8, value & 0xFE)``, and the register reads
back as written. ``LINE_LENGTH`` follows section 3.5 of the specification.
``STATUS.DRAINING`` is high while ``ENABLE`` is low and the pipeline still
holds work: the stitched line in progress when ``ENABLE`` fell and every line
before it, or a flush, until it has passed through the merger.

The gate bits of ``STATUS`` show the root gate enables in the core cycle in
which the register bank executes the read. Counted from cycle 0 of each
gate, its last cycle with a wake request or a core reset (specification,
section 10), they read as follows.

.. table:: STATUS gate bits after the last activity of a gate

   ===============  ================  ==================
   Bit              Reads 1 in        Reads 0 from
   ===============  ================  ==================
   4 FRONT_OPEN     cycles 1 to 16    cycle 17
   5 ENCODE_OPEN    cycles 1 to 16    cycle 17
   6 BLOB_OPEN      cycles 1 to 16    cycle 17
   ===============  ================  ==================

A bit reads 1 again from the cycle after the next wake request of its gate.

Table words are wider than a register. Lanes below the top lane of a word
(lanes 0 to 2 of an FFC word, 0 to 6 of a weight word) are written into a
staging register, and a write to the top lane writes the whole word from the
staging register and that lane. A table read returns the lane of the word as
it is in the table. Only one staging register exists, so a word must be
written lane by lane without another table write in between.

6. Ordering and shared resources
================================

Where requests meet on one address or resource, the outcome is as follows.

.. table:: Outcomes where requests meet

   ==================================================  ==========================================================
   Requests                                            Outcome
   ==================================================  ==========================================================
   table or seam write while ENABLE or DRAINING        refused, error response, STATUS.REFUSED set
   RECIPE written while lines stream                   takes effect at the next scored line, the old recipe
                                                       finishes the line in progress
   RECIPE written twice before a line starts           the last value is used, one change
   write to weight word 0 to 4 or the constants word   the recipe is recopied before the next scored pixel
   of the selected recipe
   FLUSH during a line                                 the line completes, the flush line follows it
   FLUSH while a flush is busy                         acknowledged, no second flush, order free of effect
   FLUSH while ENABLE is low                           scores the last written line and closes every blob
   ENABLE cleared during a line                        the line completes, later lines are discarded
   ENABLE set while DRAINING is high                   not allowed, software waits until DRAINING reads 0
   ring access while the core is in reset              error response at once, no request crosses
   descriptor port held off                            merger, encoder and cameras stall in turn, nothing lost
   two camera lines out of step                        the older line is discarded (line alignment)
   ==================================================  ==========================================================

7. Resets
=========

Each reset must be held low for at least 50 ns with all clocks running. The
effect of each reset alone is given below. Resets asserted together have the
union of their effects.

.. table:: Effect of each reset alone

   ============  ==================================================================================
   Reset         Effect on traffic in flight
   ============  ==================================================================================
   px_rst_n      Camera receivers, line tags and all four FIFOs are cleared on both sides.
                 ``camN_ready`` is low until the FIFOs have left reset. A stitched line being read
                 is completed with zero pixels. Line tags restart together, so the cameras must
                 be within one line of each other when the reset ends.
   core_rst_n    Every core register, counter and pipeline is cleared, ``ENABLE`` is low, all
                 FIFOs and crossings are cleared on both sides, tables keep their contents. The
                 beat on the descriptor port stays until taken. Where a packet is open or
                 descriptors were discarded, one abort beat with ``desc_tlast`` follows it.
                 Camera receivers keep their line tags and resume at the next sol. Ring accesses
                 get error responses until the core half has left reset.
   fab_rst_n     The port register and descriptor FIFO are cleared, and ``desc_tvalid`` falls at
                 the third ``fab_clk`` edge after the assertion. The merger stalls until the FIFO
                 has left reset. ``FAB_DISCARDS`` gains the number of descriptors that the FIFO
                 accepted and never passed to the port register, including one that it accepts in
                 the first cycle of the reset at its core side. The beat in the port register is
                 lost and not counted. The first packet afterwards may lack its start.
   ring_rst_n    The ring node and both halves of its crossing are cleared. A request being
                 received is lost. An access in flight is made at most once and its response
                 is lost. ``ring_out_valid`` is low from the third ``ring_clk`` edge after the
                 assertion until the reset ends. The node leaves reset
                 four ``ring_clk`` cycles after ``ring_rst_n`` rises and frames packets only
                 from its first idle input cycle on, so a packet that began earlier is
                 dropped whole, with no response and no fragment on ``ring_out``.
   ============  ==================================================================================

Each domain leaves a reset four cycles of its own clock after the port
rises, and both sides of a crossing follow the later of its two ports.
``camN_ready`` therefore rises at the fifth ``px_clk`` edge after the later
of ``px_rst_n`` and ``core_rst_n``. Where ``fab_rst_n`` and ``core_rst_n``
are low together, the fab reset decides the port, so the beat on the port is
lost and no abort beat follows. The count of an abort beat is the number of
descriptors that the queue held when the core reset reached its fab side,
so a descriptor that the merger wrote in the last cycles before the reset may
be lost uncounted, as are those still in the merger.

8. Test mode
============

8.1 Modes
---------

``test_mode`` selects the clock at every clock root. While it is high, the
test clock muxes give ``scan_clk`` to the core, camera, fabric and ring
domains, and the functional clock ports have no effect. ``scan_en`` drives
the test enable of every clock gate. The four combinations are listed
below.

.. table:: Modes of test_mode and scan_en

   =========  =======  ===========  ======================  ===========  ==============================
   test_mode  scan_en  Mode         Clock of every domain   Clock gates  Reset ports
   =========  =======  ===========  ======================  ===========  ==============================
   0          0        functional   its own clock port      idle gating  through the synchronizers
   1          0        capture      scan_clk                idle gating  bypassed, sampled at scan_clk
   1          1        shift        scan_clk                all open     bypassed, sampled at scan_clk
   0          1        not for use  its own clock port      all open     through the synchronizers
   =========  =======  ===========  ======================  ===========  ==============================

In capture the block keeps its function, with all four domains on
``scan_clk``. Every port of section 1 is then timed to the rising edge of
``scan_clk`` in place of its own clock, and the crossings work unchanged
between domains that share a clock. A line takes about as many core cycles
as in functional operation, so at the 10 ns ``scan_clk`` it takes ten times
as long, and a camera can be held off by ``camN_ready`` for about eight
times as many of its own cycles.

In the RTL ``scan_in`` is not used and ``scan_out`` is tied low. After
stitching, ``scan_in`` feeds the 16 chains in shift, and ``scan_out`` shows
the last flop of each chain while ``test_mode`` is high and is low while
``test_mode`` is low. In capture ``scan_out`` therefore changes with the
function and must not be compared. With ``test_mode`` low, a high
``scan_en`` holds every clock gate open in the RTL, but after stitching it
also selects the chains, so it is used only in simulation of the RTL.

8.2 Resets in test mode
-----------------------

With ``test_mode`` high the asynchronous stages of each reset synchronizer
are bypassed. The reset port (for a crossing, the AND of its two ports)
goes straight to the two plain flops, which sample it at each rising edge
of ``scan_clk``. The reset ports are then synchronous inputs on
``scan_clk`` and must change away from its rising edge. A domain is in
reset from the second rising edge after its port falls until the second
rising edge after the port rises. Outputs therefore respond to an assertion
from the third edge, as in functional operation, while release comes two
edges earlier. For example, the ring node leaves reset two ``scan_clk``
cycles after ``ring_rst_n`` rises. Each reset must be held low for at least
five ``scan_clk`` cycles (50 ns), and its effects on traffic in flight are
those of section 7.

8.3 Entering and leaving test mode
----------------------------------

The test clock muxes are not glitch-free, so a clock root can see a short
pulse where ``test_mode`` changes. ``test_mode`` must therefore change only
in the following sequence, which enters test mode and also leaves it. On
entry the clocks of the current mode are the functional clocks and the
clock of the new mode is ``scan_clk``. On exit the two are swapped.

1. Hold ``scan_en`` low for the whole sequence, and assert all four resets
   for at least 50 ns with the clocks of the current mode running.
2. Change ``test_mode`` with the resets still low.
3. Run the clocks of the new mode for at least five cycles of the slowest
   of them, with the resets still low.
4. Release the four resets together. In test mode they must change away
   from a rising edge of ``scan_clk`` (section 8.2). Once ``RING_STATUS``
   shows the core half out of reset, write the tables and registers again
   before any line is sent, because table contents are not defined after a
   change of ``test_mode``.

The clocks of the old mode may keep running through the whole sequence and
afterwards, since the ports of the mode not selected have no effect. While
a reset port is low, its synchronizer gives reset whichever input
``test_mode`` selects, so no domain leaves reset during the change.

The testbench run ``test_mode`` holds ``test_mode`` high and ``scan_en``
low from time 0, with the functional clock ports held high. It runs the
``short`` case on a 10 ns ``scan_clk``, with a ring write and read back, the
full table setup, three camera lines and a flush, and compares the
descriptors with the reference model.

The run ``idle,gate_timing,test_mode_entry`` enters and leaves test mode
by this sequence after a case checked in functional operation, with the
functional clocks and ``scan_clk`` running through each change. Each
change is placed where the clock of the new mode is high and that of the
old mode low, so that the core clock root sees an extra rising edge while
the resets hold, and every camera ready, ``desc_tvalid`` and
``ring_out_valid`` must stay low from 40 ns after the assertion until the
release. In test mode the run
reads ``ID``, writes and reads back ``HEIGHT_LIMIT``, writes the full
table setup and sends the ``short`` case on ``scan_clk`` with the
functional clock ports held high. After the exit it writes the setup and
sends the case once more. Every descriptor is compared with the reference
model. Shift is not simulated on the RTL.
