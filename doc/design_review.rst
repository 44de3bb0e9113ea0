.. ==========================================================================
.. design_review.rst   Review findings against the plan and their cover
.. ==========================================================================

==================================
Alnasl-DSE Design Review Record
==================================

1. Scope
========

The plan was reviewed twice against the block requirements by reviewers who
had no part in it. The findings below were worked by hand on concrete cases.
Each row gives the failing case, its severity, the fix that the specification
carries (or the reason for none), the bench run or flow run that covers it,
and its state at the commit named in the README. A row is closed where its
covering run passed there. Section 4 gives the evidence for each. The
findings on the 40-column grade of release 2.0 are in section 5.

2. First review
===============

The findings of the first review are listed below, most severe first.

.. table:: First review findings

   ====  ========  ================================================  ==================================================  =====================================  ==========
   Id    Severity  Failing case                                      Fix                                                 Covered by                             State
   ====  ========  ================================================  ==================================================  =====================================  ==========
   R1    high      A chained union (5 to 3 to 1) or a comb leaves    Root lookup follows parent pointers one step a      bench run ``blobs`` (chained union,    closed
                   a run whose one parent read is not a root, so     cycle, and line end rewrites stored labels to       comb) against the model
                   a folded record leaves as a second blob.          their roots (specification 7.2, 7.3).
   R2    high      Root gates closed after power-up, so ring table   Table accesses, recipe and flush commands and a     every bench run loads all tables       closed
                   writes, a flush and a core reset see no clock.    core reset are wake requests (specification 10).    from idle; case ``idle``
   R3    high      Request and acknowledge toggles reset on one      Both halves reset on either reset, error answer     bench run ``reset_sweep``              closed
                   side only, so an access is lost, repeated or      until both are out of reset (interface 4.2, 7).
                   invented.
   R4    high      A core reset alone clears the port register with  Port register reset by ``fab_rst_n`` only, abort    bench run ``core_reset`` with the      closed
                   ``desc_tready`` low, so ``desc_tvalid`` falls.    beat ends an open packet (interface 7).             AXI4-Stream checker
   R5    high      A registered ready sends every descriptor twice.  ``desc_tready`` drives only load and pop            AXI4-Stream checker and beat count     closed
                                                                     (specification 8).                                  in every run
   R6    high      Stacked 84 um macros at a 171 um core height      No macro group over two thirds of the core height,  floorplan check in CI, early sign-off  closed
                   leave 3 um gaps without taps.                     offset groups, zones from synthesized area.         on the placed layout
   R7    medium    A fixed 46 um row-buffer zone is narrower than    Zone widths derived by the floorplan script.        as R6                                  closed
                   two bank columns and a channel.
   R8    medium    Single-port parent and blob tables cannot read    Registered parent address, select drives the        placed and routed timing of the merge  closed
                   and write in one cycle, and a schedule cannot     blob-table address, union write buffer              path with the schedule check
                   help a loop back to the same macro.               (specification 7.2).
   R9    medium    With ``P + 3`` words a recipe only ``P`` of 5     One constants word a recipe at word 7               encoder unit test at 24 and 32         closed
                   fits eight recipes.                               (specification 5.2), 24 or 32 columns.              columns, elaboration at both
   R10   medium    A recipe change mixes layers of two recipes, and  The old recipe finishes the line, constants are     bench run ``recipe``                   closed
                   stale constants survive a table write or reset.   recopied on every change (specification 5.2, 5.4).
   R11   medium    Two lines of 256 separate runs need 512 labels.   Exhaustion drops the run and is counted             bench run ``labels``                   closed
                                                                     (specification 7.2).
   R12   medium    Any stall that reaches the encoder is never made  32-entry run queue and a stated stall allowance     workload ``line_cycles`` with random   closed
                   up.                                               (specification 8).                                  ``desc_tready``
   R13   medium    Test mux, root buffer, gates and two buffer       LVT clock cells, tree on M5 and above, budget per   insertion-delay script after routing   closed
                   levels cost about 302 ps in RVT before wire.      stage (specification 9).
   R14   medium    The row buffer holds power-up data, and the last  Unwritten lines are padding, a flush scores the     bench runs ``flush`` and ``resets``,   closed
                   line of a coil waits for the next coil.           last line with bottom padding.                      four-state reset simulation
   R15   low       A camera is held off for up to 1,920 of its       Each camera receiver holds one full line            interface specification 2              closed
                   2,048 pixels.                                     (interface 2).
   R16   low       The 1x9 cleanup removes a defect along the web    None in the structure, ``K`` is programmable and    bench run ``flush`` (scratch at two    closed
                   narrower than ``K`` pixels.                       the limit is documented (specification 6).          values of ``K``)
   R17   low       A real SS read is nearer 316 ps than the 240 ps   Every macro read is registered at the macro, and    timing report of macro read paths      closed
                   of the derated typical view.                      figures through macros are estimates.
   R18   low       The 256 weight pins lie in 12 um of macro edge.   Weight word registered at the macro, then again     global-route congestion map            closed
                                                                     before the columns.
   ====  ========  ================================================  ==================================================  =====================================  ==========

3. Second review
================

The second review found the cases below, all held for the plan as it stood.

.. table:: Second review findings

   ====  ========  ================================================  ==================================================  =====================================  ==========
   Id    Severity  Failing case                                      Fix                                                 Covered by                             State
   ====  ========  ================================================  ==================================================  =====================================  ==========
   S1    high      A sink that waits for TVALID before raising       The port register loads where ``desc_tready`` is    bench run ``backpressure`` (ready low  closed
                   TREADY deadlocks against a register that loads    high or ``desc_tvalid`` is low, and pops only a     until valid), AXI4-Stream checker
                   only on TREADY, and an ungated pop passes an      queue that is not empty (specification 8).
                   empty queue.
   S2    high      A core reset in mid-traffic leaves camera 0 one   3-bit line tags from the receivers in the FIFO      bench run ``core_reset`` (cameras      closed
                   line ahead of the others for good.                word, lines discarded until all tags agree          restarted one line apart)
                                                                     (specification 3.3).
   S3    high      Recipe and flush writes acknowledged only when    Acknowledged once latched, completion in            bench runs ``recipe`` and ``flush``    closed
                   their work ends can hang the ring when no line    ``STATUS``, the gate opens for the work itself      (commands while no line arrives)
                   arrives.                                          (specification 7.4, 10).
   S4    high      After a flush the last line is scored again with  A flush makes both stored lines unwritten, and a    bench run ``flush`` (flush in mid      closed
                   the next coil's first line below it.              line is scored only where its centre line is        stream, next coil checked against the
                                                                     written (specification 4, 7.4).                     model)
   S5    medium    An asynchronous reset edge reaches synchronous    Two plain flops follow each synchronizer, so        bench run ``resets`` (random start,    closed
                   logic at any point of the cycle and clears a      assertion is synchronous too (specification 11).    minimum length, each cycle)
                   pointer partly or clips a gated clock.
   S6    medium    One long blob keeps every label that ever joined  Non-root labels are freed after the line-end        bench run ``labels`` (scratch with     closed
                   it, so 255 joins exhaust the labels.              rewrite (specification 7.3).                        side joins every second line)
   ====  ========  ================================================  ==================================================  =====================================  ==========

4. Evidence
===========

The runs that close the rows are listed below. Bench runs are those of the
sign-off command's bench check, which passed all twelve runs.

.. table:: Evidence for the closed rows

   ==========  ====================================================================================
   Rows        Evidence
   ==========  ====================================================================================
   R1, R11     bench runs ``blobs`` (chained union, comb, six roots joined in one run, a packet
               timed after 194 roots found through a pending union) and ``labels`` (two lines
               of 256 runs, 256 labels exhausted, 44 runs over the limit)
   R2, S3      every run loads both tables from the idle state, run ``idle,gate_timing,test_mode_entry``
               checks the gates, the front wake and the cycle in which each gate closes, and
               ``flush`` writes a flush before the first line and twice in a row
   R3          bench run ``reset_sweep``, 122 reset trials on a register and a table word, no write
               lost, doubled or invented, px, core and fab resets started in each cycle of a
               camera FIFO and a descriptor transfer, and bench run ``reset_rules`` (RTL only),
               each reset alone and all four together in each cycle of every transfer, released
               in nine orders, with an access in the first cycle after each reset, a ring reset
               under a request that the ring keeps sending and core resets in a packet taken
               with ``desc_tready`` high (after release 1.1); ``make check-bench-faults`` shows
               the checks failing on 23 broken copies of the RTL (run 16)
   R4, S2      bench run ``core_reset``, shown beat delivered, abort beat with ``desc_tlast``,
               cameras restarted one line apart and realigned
   R5, S1      AXI4-Stream checker in every run, run ``backpressure`` holds ready low until valid
   R6, R7      floorplan check in CI and the early sign-off on the placed layout (run 03)
   R8          label merge path +290.5 ps at placement (run 03), routed setup met (run 06)
   R9          encoder unit test at 24 and 32 columns; the top-level bench ran at 32 only
   R10         bench run ``seams,recipe``, change between lines and a rewrite of the constants
   R12         workload prints ``line_cycles 40000`` with ``desc_tready`` random
   R13         core_clk insertion 306.5 ps mean at SS in the whole sign-off (run 06)
   R14, S5     four-state reset check, bench runs ``flush`` and ``resets`` (minimum length,
               random start)
   R15         integration notes, section 3.1
   R16         bench run ``flush``, a narrow scratch scored at two values of K
   R17         SRAM read paths reported at placement (run 03), worst read slack 225.9 ps (run 04)
   R18         routed without overflow (run 06b), demand peaks at the flat-field pin edges
   S4          bench run ``flush``, a flush in mid stream followed by the next coil
   S6          bench run ``labels``, a scratch that joins a new run every second line
   ==========  ====================================================================================

The mutant draws of the sign-off command on the frozen RTL catch 30 of 30
drawn mutants and 20 of 20 in control logic by default, and 29 of 30 and 20
of 20 with seed 2 (build/so_mut_seed2_final, on the bench of commit
5921c95). The parent write buffer's full flag inverted
(parent_write_buffer.sv line 67) survived the default draw until the blobs
run timed its comb packet: every root then comes from the parent table, and
the packet leaves 193 core cycles later. The core test clock mux with its
functional select stuck at 1 (clock_mux.sv line 14) survived seed 2 until
the test-mode run held the functional clock ports high, so that such a mux
passes no ``scan_clk`` edge. The survivor of seed 2 is listed below with the
test that now catches it. With that test the seed-2 draw catches 30 of 30 and
20 of 20 (build/so_mut_seed2, on the bench of commit feeab1e).

.. table:: Survivor of seed 2

   ========================  ================================  ==================================================
   Place                     Change                            Caught by
   ========================  ================================  ==================================================
   idle_hold.sv line 24      front hold, bit 1 of the count    Bench run ``idle,gate_timing,test_mode_entry``.
                             mux inverted                      The front gate closes two cycles early, and the
                                                               run reads ``STATUS`` in cycles 16 and 17 after the
                                                               last camera beat and after a core reset
                                                               (specification 10). On a copy of the RTL with the
                                                               change it fails with ``front in cycle 16 after
                                                               the last camera beat: STATUS 00000000 shows gates
                                                               000 open, expected 001``.
   ========================  ================================  ==================================================

5. Review of the 40-column grade
================================

The findings on the 40-column grade of release 2.0 were worked against its
RTL and are listed below, most severe first.

.. table:: Findings on the 40-column grade

   ====  ========  ================================================  ==================================================  =====================================  ==========
   Id    Severity  Failing case                                      Fix                                                 Covered by                             State
   ====  ========  ================================================  ==================================================  =====================================  ==========
   D1    high      At P = 4 the next line's first score arrives in   Each window bit keeps the parity of its line, and   case ``line_end_tail``, workload       fixed
                   the fourth step of the cleanup's line-end tail,   a centre counts only the bits of its own line       ``line_cycles`` of 32,000
                   so the nine-bit window counts mask bits across    (specification 6).
                   the line seam.
   D2    high      A flush with ``ENABLE`` low after a write to a    Every write to one of the selected recipe's six     case ``flush_after_write``, encoder    fixed
                   weight word of the selected recipe scores the     words (0 to 4 and 7) is followed by a whole copy    unit test
                   last line with a stale copy in the register       before the next scored pixel (specification 5.2).
                   file.
   D3    medium    The die of release 1.x (46,675 um2) is sized for  Utilization and shape stay fixed, and the die area  utilization check, ``die_area_um2``    fixed
                   its own cells at 54%, so it cannot hold the       follows from the frozen cells of each grade         goal of the 2.0 configuration
                   40-column cells at that utilization.              (specification 1.2, 16.1).
   D4    medium    Two bench timing checks are calibrated at five    Limit of 32,000 on ``bench_line_cycles``, and a     workload ``line_cycles``, comb-packet  fixed
                   cycles a pixel, the workload limit of 40,000      comb-packet timing run bound at 36,895 cycles,      timing run of ``blobs``
                   cycles a line and the comb-packet bound of        halfway between the 2.0 RTL (36,799) and the
                   44,971 cycles.                                    parent write-buffer fault (36,992).
   D5    medium    A line end of 64 and 64 stored runs with 16       None in the RTL. The 32-entry run queue is kept,    workload ``line_cycles`` of 32,000     open
                   descriptors takes 1,253 cycles, in which all 64   and specification 8.1 states the narrower           for the narrower condition only, and
                   runs of the next line can arrive, and a 32-entry  condition that it meets and bounds the loss at      case ``queue_stall``, which loses
                   run queue holds 19 above its reserve, so the      1,828 cycles a line. The full condition needs       1,104 cycles at the camera ports, as
                   encoder stalls (at P = 5 as well).                128 entries, about 7,300 flops.                     derived (run 22)
   D6    medium    At P = 4 the stitcher gives no pixel for about    Pixel queue of 72 entries, which covers the 260     workload ``line_cycles`` of 32,000     fixed
                   O + 6 cycles at a seam of overlap O, while it     cycles of the largest overlap of 254 at P = 4       and bench run ``line_rate`` at six
                   crops and blends, and the 16-entry pixel queue    (specification 3.6).                                seam settings (run 28, run 30)
                   covers 60, so the first 40-column RTL ran 32,038
                   cycles a line at overlaps of 64, and the 32-entry
                   queue of release 2.0 lost up to 402 cycles a line
                   from overlaps of 122.
   ====  ========  ================================================  ==================================================  =====================================  ==========

D1 was seen on the RTL: with the cleanup of release 1.x, ``line_end_tail``
fails (wrong descriptors and ``LINE_COUNT``), and it passes on the 2.0 RTL.
D2's case passes on the 2.0 RTL and was seen to tell the old weights from
the new only in the model, while the encoder unit test fails on a broken
copy whose recipe write copies only the constants. D4's run fails on a copy
whose parent write buffer is never hit (``check-bench-faults``). D6 was
found by the workload run of the first 40-column RTL (run 17). The runs
that cover D1 to D5 are those of run 18, the first whole sign-off of the
2.0 layout. D6 is covered by ``line_rate``, which holds the line period to
``4 L`` at six seam settings from 8, 8, 176 to 254, 254, 254 (run 28 on 80
entries, run 30 on 72).

Release 2.0 supports 32 and 40 columns and no longer 24, so the 24-column
part of R9 and the evidence of R12 (``line_cycles 40000``) apply to release
1.x.
