.. ==========================================================================
.. 16_bench_faults.rst   Broken RTL copies against the bench, and the TT view
.. ==========================================================================

=====================================================
Run 16: Broken RTL Copies and the TT View
=====================================================

1. Purpose
==========

After release 1.1 (run 15), three gaps in its evidence were closed on main
without a change to the design, constraints, layout scripts, ECO or views:

- The checks of the reset trials had been seen failing on eight broken RTL
  copies made by hand, which the repository did not hold, and the
  read-back of the first ring access and the error answer to an access
  during a core reset had never been seen failing.
- No bench run reset the ring while the node held a request's first byte
  back, and no descriptor trial reset the core with a packet open and
  nothing queued.
- The TT Liberty view was not compared with the flat timing.

2. Broken RTL copies
====================

``make check-bench-faults`` (checks/bench_faults.py) writes 23 copies of
the RTL, each with one line changed as a real reset, crossing or idle-gate
fault would, and runs the bench's ``reset_rules``, ``reset_rules_alone`` or
``idle,gate_timing,test_mode_entry`` run on each in the simulator, from
zeros in every register, so that a reset left out shows at the resets of
the run. A copy passes the check only where its run ends in a bench failure
with an error line of the check that it is held to among the 20 errors
shown; each bench run used must pass on the intact RTL. On commit 4d32663,
on 14 cores, the whole set took three and a half minutes and ended in
``bench_faults: PASS 23 of 23 broken copies caught by the checks that they
are held to, 0 listed misses not caught, 3 intact runs pass``. The first
20 copies passed the same way on commit f59c0ab (four minutes on eight
cores) and in the CI pass on a clean clone of 8b301d9.
``make check-bench-faults-fails`` then saw the judge refuse a change
without effect (``FAIL  no_effect: not caught``).

.. table:: Broken copies and the checks that caught them

   =========================  =====================  ========================================================================================
   Copy                       File                   Caught by
   =========================  =====================  ========================================================================================
   ring_status_bit            ring_node.sv           RING_STATUS read while the core half is in reset
   ring_error_branch          ring_node.sv           access refused while the core half is in reset (error branch)
   ring_framed_reset          ring_node.sv           ring monitor: no packet cut short without a ring reset
   ring_ack_kept              reg_bank.sv            write hit by a ring reset made at most once
   probe_reset_value          reg_bank.sv            register read in the first ring cycle after a core reset, and once the ring answers
   sync_one_stage             reset_synchronizer.sv  camN_ready held low for the synchronizer's cycles after a release
   cam_write_gray_kept        cam_fifo.sv            first beats of a line into an empty camera FIFO at full rate
   cam_read_gray_kept         cam_fifo.sv            first beats of a line into an empty camera FIFO at full rate
   desc_read_pointer_kept     desc_out.sv            reset sweep: descriptors queued after a fab reset
   desc_packet_open_kept      desc_out.sv            no beat on the port after a fab reset with nothing queued
   desc_discard_count         desc_out.sv            FAB_DISCARDS after a fab reset
   ring_height_kept           reg_bank.sv            HEIGHT_LIMIT cleared by the core reset in the ring trials
   ring_held_byte_kept        ring_node.sv           ring reset under a request that the ring keeps sending: nothing of it leaves the node
   cam3_fifo_reset_open       alnasl_dse.sv          camN_ready low while a camera or core reset is asserted
   cam_line_kept              cam_rx.sv              first beats of a line into an empty camera FIFO at full rate
   desc_tvalid_kept           desc_out.sv            desc_tvalid low while the fab reset is asserted
   desc_abort_count_plus_one  desc_out.sv            descriptor trials: discard count of the abort beat
   desc_open_no_abort         desc_out.sv            core reset in a streamed packet: one abort beat after an open packet with nothing queued
   desc_load_late             desc_out.sv            descriptor trials: what follows the beat on the port after a core reset
   cam_write_gray_kept_alone  cam_fifo.sv            camera trials without the sweep: line ends and cameras in step
   cam_read_gray_kept_alone   cam_fifo.sv            camera trials without the sweep: line ends and cameras in step
   cam_line_kept_alone        cam_rx.sv              camera trials without the sweep: line ends and cameras in step
   idle_hold_early            idle_hold.sv           STATUS in the cycle in which an idle gate closes
   =========================  =====================  ========================================================================================

Two copies passed the bench of release 1.1 and led to new trials in
``reset_rules`` (commit b892b0f):

- ``ring_held_byte_kept`` (the node keeps its held first byte through a
  ring reset). The ring trials stop the request at the reset port, as a
  master that is reset would, and the node's reset follows the port by its
  synchronizer, so no trial reached the node in the cycle in which it holds
  a request's first byte back. Ten trials now reset the ring 3 cycles
  before to 6 cycles after the first byte of a request that the ring keeps
  sending, as a node upstream that is not reset would, and check that
  nothing of it leaves the node. The copy fails at 2 and 1 cycles before
  the first byte with ``part of a packet left the node after the release``.
- ``desc_open_no_abort`` (no abort beat for an open packet with nothing
  queued). Every descriptor trial had the packet's last descriptor queued.
  A probe of the intact RTL in the ``reset_rules`` run found the queue
  empty in 69% of the ``fab_clk`` cycles with a packet open (11,000 of
  15,941), mostly while the port took beats with ``desc_tready`` high,
  since the merger writes more slowly than the port takes them. Six trials now
  reset the core 24 to 231 beats into such a packet and check that one
  abort beat with ``desc_tlast`` ends it, that its count is at most the
  queue's entries and that the beats before it continue the packet. The copy
  fails all six with ``no beat followed the reset, not one abort beat``.

The judge also lists which of the 34 reset and gate timing checks some copy
has shown failing. 23 are seen, 11 are not:

::

   Bench checks shown failing by a broken copy (first 20 errors of each run):
     seen      first access after a release: outcome: sync_one_stage
     seen      first access after a release: read-back: probe_reset_value, desc_discard_count, ring_height_kept
     seen      first access after a release: no stray packet: ring_held_byte_kept
     NOT SEEN  ring reset under a request kept sending: packets out: -
     seen      RING_STATUS with the core half in reset: ring_status_bit
     seen      access refused with the core half in reset: ring_error_branch
     seen      camN_ready low after a release: sync_one_stage
     NOT SEEN  camN_ready high after a release: -
     NOT SEEN  desc_tvalid low after a fab release: -
     seen      no beat after a fab release: desc_packet_open_kept
     seen      probe register once the ring answers: probe_reset_value, ring_height_kept
     NOT SEEN  ring trial: acknowledged final write: -
     seen      ring trial: reset value: ring_height_kept
     NOT SEEN  ring trial: acknowledged write: -
     seen      ring trial: old or new value: ring_ack_kept
     NOT SEEN  ring trial: value kept: -
     NOT SEEN  camera trial: cameras in step: -
     seen      camera trial: line ends counted: cam_write_gray_kept_alone, cam_read_gray_kept_alone, cam_line_kept_alone
     NOT SEEN  descriptor trial: beat taken in the first cycle: -
     NOT SEEN  descriptor trial: beat taken: -
     seen      descriptor trial: nothing after a closed packet: desc_load_late
     seen      descriptor trial: one abort beat: desc_load_late
     seen      descriptor trial: abort count: desc_abort_count_plus_one
     seen      streamed packet: an abort beat follows: desc_open_no_abort
     NOT SEEN  streamed packet: the last beat is the abort: -
     NOT SEEN  streamed packet: abort count within the queue: -
     seen      streamed packet: beats before the abort: desc_load_late
     seen      reset sweep: FAB_DISCARDS: desc_read_pointer_kept, desc_discard_count
     seen      reset sweep: descriptors queued: desc_read_pointer_kept
     seen      first beats into an empty camera FIFO: cam_write_gray_kept, cam_read_gray_kept, cam_line_kept, cam_write_gray_kept_alone, cam_read_gray_kept_alone, cam_line_kept_alone
     seen      camN_ready low during a camera or core reset: cam3_fifo_reset_open
     seen      desc_tvalid low during a fab reset: desc_tvalid_kept
     seen      ring monitor: packets cut only by a ring reset: ring_framed_reset, ring_held_byte_kept
     seen      gate timing: STATUS in the closing cycle: idle_hold_early
     23 of 34 checks seen failing
   bench_faults: PASS 23 of 23 broken copies caught by the checks that they are held to, 0 listed misses not caught, 3 intact runs pass

The reset sweep, which runs first in ``reset_rules``, catches every camera
copy before the camera trials do. The run ``reset_rules_alone`` (commit
4d32663, not one of the bench's runs) starts the same trials without the
sweep, and there the three camera copies fail at the camera trials'
line-end check. A check that no copy shows is listed, not failed.

3. Function checks on main
==========================

``make signoff_function`` (lock, design, bench, coverage, mutants) with an
empty HOME ended in ``SIGNOFF PARTIAL alnasl_dse_eco (not signed off): 5
passed`` both on commit 228ce7c (cores 2 to 13, 10 minutes) and on commit
4d32663, which adds ``reset_rules_alone`` (cores 0 to 13, 11.5 minutes). On
4d32663 the bench's twelve runs took 101 s (92 s on 228ce7c), the own bench
alone covered 99.9% of lines (1,512 of 1,514) and 98.9% of branches (99.3%,
735 of 740, with the two extra runs), and caught 30 of 30 drawn mutants and
20 of 20 in control logic. The extra run ``reset_rules`` with the new
trials passed in Verilator (coverage run).

4. TT view
==========

``make timing_evidence`` now also runs a ``func`` session at TT and
compares the typical view. On the ECO layout of release 1.1, with the views
in views/ and the sign-off parasitics of run 14, every arc at SS, TT and FF
lies within 0.5 ps of the flat figure; the 36 arcs stand in the integration
notes, section 7.1.

5. Not covered
==============

No whole sign-off or release run was made after these commits; release
1.1 stays commit 213fbcf. The 11 checks listed as not seen failing have no
broken copy that shows them.
