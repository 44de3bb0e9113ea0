.. ==========================================================================
.. 31_bench_faults_10ns.rst   Broken copies against the reset trials at 10 ns
.. ==========================================================================

================================================================
Run 31: Broken Copies against the Reset Trials at Ring 10 ns
================================================================

1. Purpose
==========

The bench's reset trials run ``ring_clk`` at its specified 10 ns (run 29,
specification, section 17), but ``make check-bench-faults`` still ran
``reset_rules`` and ``reset_rules_alone`` at 1 ns. This run moves both to
10 ns and compares every broken copy at both periods on the current RTL.
The RTL and the testbench are unchanged. The runs were made on the tree of
commit 8c97a04, whose rtl/ is that of 89f44c7.

2. Changes
==========

- ``reset_rules`` and ``reset_rules_alone`` lose ``+ring_period_ps=1000``
  in checks/bench_faults.py. They are the check's reset trials.
- ``idle,gate_timing,test_mode_entry`` keeps 1 ns. The gate timing trials
  place each ``STATUS`` read by core edges and fail at any other ring
  period, and their core resets meet no ring access in flight.
- ``blobs`` with the comb packet timed, and the untimed ``flush`` run of
  ``make check-bench-faults-fails``, keep 1 ns. They make no reset but the
  one at the start of each case.
- ``desc_discard_count`` changes the line that sets ``FAB_DISCARDS`` since
  548157c (``core_level`` in place of ``next_level``), with the same change
  of one count more. Its old line was no longer found, and the check
  stopped while preparing the copy.
- The list of misses, the checks listed as not reachable and the check
  that ``cam_write_gray_kept_alone`` is held to follow the results in
  section 3.

3. Broken copies at 1 ns and 10 ns
==================================

Each of the 29 copies was run at both periods on the same RTL, from
commit 2c6da2c at 1 ns and 8c97a04 at 10 ns. Run 21 recorded 28 copies
caught and ``ring_request_toggle_kept_alone`` as a listed miss, at 1 ns on
the RTL of 98c4564. The outcomes are listed below, with the error counts
of the runs at 1 ns and 10 ns (the bench stops at 200).

.. table:: Broken copies by ring period

   ==============================  =================  ===========  ===========  ==============  ==========
   Copy                            Run                Run 21       1 ns         10 ns           Errors
   ==============================  =================  ===========  ===========  ==============  ==========
   ring_status_bit                 reset_rules        caught       caught       caught          8, 10
   ring_error_branch               reset_rules        caught       caught       caught          41, 30
   ring_framed_reset               reset_rules        caught       caught       caught          169, 169
   ring_ack_kept                   reset_rules        caught       caught       caught          6, 2
   probe_reset_value               reset_rules        caught       caught       caught          14, 14
   sync_one_stage                  reset_rules        caught       caught       caught          161, 141
   cam_write_gray_kept             reset_rules        caught       caught       caught          200, 200
   cam_read_gray_kept              reset_rules        caught       caught       caught          200, 200
   desc_read_pointer_kept          reset_rules        caught       caught       caught          200, 200
   desc_packet_open_kept           reset_rules        caught       caught       caught          2, 2
   desc_discard_count              reset_rules        caught       caught       caught          13, 13
   ring_height_kept                reset_rules        caught       caught       caught          31, 33
   ring_held_byte_kept             reset_rules        caught       caught       caught          4, 4
   cam3_fifo_reset_open            reset_rules        caught       caught       caught          200, 200
   cam_line_kept                   reset_rules        caught       caught       caught          200, 200
   desc_tvalid_kept                reset_rules        caught       caught       caught          200, 200
   desc_abort_count_plus_one       reset_rules        caught       caught       caught          7, 7
   desc_open_no_abort              reset_rules        caught       caught       caught          6, 6
   desc_load_late                  reset_rules        caught       caught       caught          100, 100
   cam_write_gray_kept_alone       reset_rules_alone  caught       caught       caught (stall)  137, 1
   cam_read_gray_kept_alone        reset_rules_alone  caught       caught       caught          160, 36
   cam_line_kept_alone             reset_rules_alone  caught       caught       caught          128, 128
   cam_ready_late_alone            reset_rules_alone  caught       caught       caught          151, 133
   ring_ack_at_execute_alone       reset_rules_alone  caught       caught       not caught      75, 0
   desc_abort_without_last_alone   reset_rules_alone  caught       caught       caught          19, 19
   ring_request_toggle_kept_alone  reset_rules_alone  listed miss  listed miss  caught          0, 8
   desc_level_gray_alone           reset_rules_alone  caught       caught       caught          7, 8
   idle_hold_early                 gate_timing        caught       caught       caught          3, 3
   parent_buffer_never_hit         comb timing        caught       caught       caught          1, 1
   ==============================  =================  ===========  ===========  ==============  ==========

Three copies changed their outcome:

- ``ring_ack_at_execute_alone`` is not caught at 10 ns and stays in as a
  listed miss. The 10 ns trials cannot reach the case. The copy flips the
  acknowledge toggle at the execute step, before a table read has put its
  data in the response register. The node takes the response at the third
  ``ring_clk`` edge after the toggle, 2 to 3 ns after it at 1 ns, where it
  took stale data, but 20 to 30 ns at 10 ns. A table read, made only with
  the pipeline stopped, has returned its data within a few core cycles.
- ``ring_request_toggle_kept_alone``, the listed miss of run 21, is caught
  at 10 ns in eight core reset trials and leaves the list of misses. It is
  now held to the register read in the first ring cycle after the
  release. The path from the kept toggle to the read was not traced.
- ``cam_write_gray_kept_alone`` is still caught, but the first ``px`` reset
  of the camera trials leaves its FIFO looking full, and camera 0 stalls
  the run before a line end is counted. The copy may now also be held to
  that stall.

The lines that show them, from the logs of the 10 ns runs:

::

   ERROR 1224839.922 ns: core reset 11 core cycles after camera FIFO word 447: 0024 reads 000040d7
     in the first ring cycle after the release, expected 00000000
   ERROR 1357467.195 ns: cam0_ready stayed low for 25000 px_clk cycles
   SUMMARY protocol violations 0, reset violations 0, errors 0, time 3496.9 us
   BENCH PASS

The last two lines are those of ``ring_ack_at_execute_alone``, which at
1 ns failed with ``all four resets at cycle 0 of a write to 80bc, released
core ring fab px: the write after the release was acknowledged, but
00000000 is read, not 709b24cd``.

4. Bench checks seen failing
============================

At 1 ns, 29 of the 35 reset trial, gate timing and comb timing checks were
seen failing by some copy, and 6 were listed as not reachable. At 10 ns,
27 are seen and 8 listed. The two checks that only
``ring_ack_at_execute_alone`` showed are now listed, as described below,
and the reason of a third that named that copy was brought up to date.

.. table:: Checks no longer seen at 10 ns

   ====================================  ===================================================================
   Check                                 Why no copy shows it at 10 ns
   ====================================  ===================================================================
   ring trial: acknowledged final write  Only ring_ack_at_execute_alone showed it, through stale table data
                                         at 1 ns. At 10 ns the node takes the response after the data.
   ring trial: value kept                The same copy, whose first read-back returned stale data and the
                                         second the table word.
   ====================================  ===================================================================

5. Comb timing on the current RTL
=================================

The intact comb timing run fails at both periods, so the check ends in
``bench_faults: FAIL 1 of 33 entries not as required`` at 1 ns and at
10 ns. The packet of the comb line comes 36,991 core cycles after the last
line start, over the bound of 36,895 in tb/comb_timing.sv. With the
current bench, the RTL of f703590 (release 2.0) gives 36,799, as when the
bound was set, and the RTL of 548157c gives 36,991, as HEAD does.
``parent_buffer_never_hit`` gives 37,184, so the margin between the RTL and
the copy is still 193 cycles. The same file is bound into the extra bench
of the comb packet time, which therefore fails on the current RTL too. The
bound and the RTL were left as they are.

::

   ERROR 450967.670 ns: comb timing: the packet of the comb line came 36991 core cycles after the
     last line start, over 36895

6. Result and time
==================

Apart from the comb timing run, every entry is as required at 10 ns:
``ring_request_toggle_kept_alone`` and the other 27 copies caught by the
checks that they are held to, ``ring_ack_at_execute_alone`` the one
listed miss, and the intact ``reset_rules``, ``reset_rules_alone`` and
gate timing runs passing. ``make check-bench-faults-fails`` passed. The
simulated time of the intact ``reset_rules`` run rose from 2,966 us to
4,296 us, and that of ``reset_rules_alone`` from 2,395 us to 3,518 us.
The trials per run are those of run 29: 43 ring write trials with all four
resets in place of 61, and 26 accesses with the core half in reset in
place of 35 or 36.

The times of the whole check on cores 10 to 12, from an empty output
folder, are given below.

.. table:: Time of check-bench-faults on three cores

   ======  ========================================================  ============
   Ring    Command                                                   Time
   ======  ========================================================  ============
   1 ns    ``make -j3 check-bench-faults FAULT_THREADS=1``           8 min 38 s
   10 ns   ``make -j3 check-bench-faults FAULT_THREADS=1``           11 min 20 s
   10 ns   ``make check-bench-faults`` (two threads, one at a time)  30 min 42 s
   ======  ========================================================  ============

Each command also had ``CPUS=10-12 THREADS=3``. The two runs at 10 ns gave
the same logs but for the simulator's times, and
``make check-bench-faults-fails`` took 32 s after them. The machine carried
a load average of about 8 to 15 on 15 cores from other work.

7. After the comb bound
=======================

Commit af86dc5 moved the bound of tb/comb_timing.sv to 37,055 cycles, halfway
between the intact run (36,959 cycles with the 72-entry pixel queue) and
``parent_buffer_never_hit`` (37,152). ``make -j1 check-bench-faults
check-bench-faults-fails CPUS=12 FAULT_THREADS=1`` then passed in 33 min 30 s
on one core:

::

   bench_faults: PASS 28 of 29 broken copies caught by the checks that they are held to, 1 listed misses not caught, 4 intact runs pass
   comb_timing refuses a run that ends before the comb packet is timed

8. Not covered
==============

- The two checks of section 4 have no copy that shows them at 10 ns. No
  new copy was tried for them.
- Why ``ring_request_toggle_kept_alone`` is caught at 10 ns and not at
  1 ns was not traced in the waveforms.
- The time that a table read takes to return its data (section 3) was
  read from the RTL, not measured.
- The copies were not run in Verilator, and the sign-off bench was not run,
  since no bench file changed.
