.. ==========================================================================
.. 33_reset_readback.rst   Reset trials that read back the words they hit
.. ==========================================================================

======================================================
Run 33: Reset Trials that Read Back the Words They Hit
======================================================

1. Purpose
==========

On the release 2.0 RTL (rtl/ of commit f703590) a core reset that meets a
ring access shortly before the ring node takes its answer clears the
response of the register bank, and the node returns ok with data 0, also
for a refused access (run 29). An ok answer means that the access was made
exactly once (interface specification, section 4.2). Run 29 found that
``reset_sweep``, ``core_reset`` and ``reset_rules`` pass on release 2.0 with
``ring_clk`` at 10 ns. Their core resets hit only writes, every such write
was followed by the final write to the same target, and one of the two
targets was ``HEIGHT_LIMIT``, which the core reset clears. No answer to an
access hit by a core reset was therefore held to what it promised.

This run makes the ring trials read back the words that they hit and runs
the bench on the RTL of main and on that of release 2.0, in a scratch copy
of the tree with the new testbench. This run changes no RTL.

2. Changes
==========

- In ``reset_sweep`` a core reset now hits a write to and a read of two
  table words, which it keeps: the top lane of flat-field word 0x6A50 of
  camera 2 (address 0x6A5C) and the top lane of word 5 of recipe 0 (0x80BC,
  which the encoder never reads). The final write in the first ring cycle
  after the release goes to another word, ``HEIGHT_LIMIT`` after the
  flat-field word and the flat-field word after the weight word, so that
  the target still holds what the access hit by the reset left. Ring resets
  hit writes to ``HEIGHT_LIMIT`` and 0x80BC as before.
- An ok read must carry the value that the target holds. An ok write must
  have left its new value in the target, and a write answered with an
  error or lost must leave the old or the new value. The final write must
  be readable where it was answered ok. Where it was not, ``HEIGHT_LIMIT``
  must read 0 after a core reset, and a table word must not hold its data.
- In ``reset_rules`` all four resets hit writes to the same two table words,
  the weight word first, with the final write after the last release to
  the flat-field word or ``HEIGHT_LIMIT``, and the same checks. The
  flat-field word is written whole again from the case's setup after these
  trials, since the later trials enable the pipeline. The sweep's own setup
  rewrites it before its case.
- Both runs share the read-back in one task. Every earlier check stays, and
  ``core_reset`` is unchanged.
- Among the broken copies of the RTL that the bench must catch
  (checks/bench_faults.py), the ring node copy that answers ok in its
  error branch now runs ``reset_rules_alone`` as ``ring_error_branch_alone``.
  With the sweep, the core trials' ok answers without data filled the 20
  errors shown before the refused read of ``ID`` that it is held to.

A write to the flat-field word takes 22 ring cycles, as one to 0x80BC
does, and one to ``HEIGHT_LIMIT`` 21. The ring trials of ``reset_sweep``
therefore grow from 86 to 131: 44 with a core write against 43, 44 with a
core read, which are new, and 43 with a ring reset as before.
``reset_rules`` makes 44 trials with all four resets, against 43.

3. Results
==========

Release 2.0 fails ``reset_sweep`` with four errors, one at each of ring
cycles 11 and 12 of a read of each table word. The core reset then starts
35 and 45 ns after the ``ring_clk`` edge that samples the last byte of the
request, and the read is answered ok with 00000000:

::

   ERROR 159699.922 ns: core reset at cycle 11 of a read of 6a5c: the read was answered ok with
     00000000, but 6a5c holds 38b2dd3d
   ERROR 161999.922 ns: core reset at cycle 12 of a read of 6a5c: the read was answered ok with
     00000000, but 6a5c holds 860ee21f
   ERROR 262249.922 ns: core reset at cycle 11 of a read of 80bc: the read was answered ok with
     00000000, but 80bc holds ea3238fd
   ERROR 264569.922 ns: core reset at cycle 12 of a read of 80bc: the read was answered ok with
     00000000, but 80bc holds ddc0cba9
   BENCH FAIL (4 errors)

``reset_rules`` runs the sweep first and fails with the same four errors.
Its own trials pass on release 2.0. The outcomes of the ring trials are
given below, from the notes of both runs.

.. table:: Ring trial outcomes, main and release 2.0

   ===================================  ================  ==================
   Trials                               Main              Release 2.0
   ===================================  ================  ==================
   core reset, 44 writes                ok 18, error 26   ok 22, error 22
   core reset, 44 reads                 ok 18, error 26   ok 22, error 22
   of which ok with 00000000            0                 4
   ring reset, 43 writes                ok 6, lost 37     ok 6, lost 37
   writes right after a reset, 131      ok 88, lost 43    ok 88, lost 43
   all four resets, 44 writes           ok 7, lost 37     ok 7, lost 37
   ``reset_sweep``                      BENCH PASS        BENCH FAIL (4)
   ``core_reset``                       BENCH PASS        BENCH PASS
   ``reset_rules``                      BENCH PASS        BENCH FAIL (4)
   ===================================  ================  ==================

4. Checks that cannot fail on release 2.0
=========================================

Release 2.0 answers four more writes ok than main (22 against 18), as it
does reads, and every ok write reads back its new value, so no write check
fails. The faked ok needs an acknowledge that is already on its way. The
register bank flips its acknowledge toggle only in its answer step, after
the table unit has taken the write, and the core reset then clears
``response_error`` and ``response_data`` before the node samples them. A
toggle cleared by the reset before the flip fakes no answer, since run 29
found the same faked answers for odd- and even-numbered accesses, whose
toggles the reset clears to the request's value in one case and not in the
other. An ok write of release 2.0 has therefore been made, and its answer
is true. Only the data of a read and the answer to a refused access are
false, and the reset trials make no refused access.

The trials of ``reset_rules`` with all four resets cannot fail there
either. The ring reset resets the node in the same ring cycles as the
crossing reset, so the node has answered before the reset or drops the
access, and both RTLs give the same outcomes.

``core_reset`` cannot fail on release 2.0. No ring access is in flight when
its one core reset starts. The two accesses during the reset start four
ring edges after it, when the node already sees the core half in reset:
``RING_STATUS``, which the node answers itself, and a read of ``ID``, which
the node refuses at its decision without passing it to the register bank.
Both RTLs pass it, as before.

5. Run times
============

Times are Verilator's wall times on cores 13 and 14. The bench's runs come
from ``signoff run signoff/alnasl_dse.toml --only lock,design,bench``, and
``reset_rules`` from the same binary with the plusargs of its extra bench,
alone but for main after, which ran beside a second run on the other core.

.. table:: Verilator times of the reset runs (s)

   ===================  ============  ===========  ==================
   Run                  Main, before  Main, after  Release 2.0, after
   ===================  ============  ===========  ==================
   ``reset_sweep``      14.9          17.0         14.0
   ``core_reset``       11.7          11.4         11.2
   ``reset_rules``      40.5          42.4         44.9
   bench, twelve runs   95            100          93
   ===================  ============  ===========  ==================

"Before" is the bench of commit 9a0e0aa and "after" that of 09d1f04. The
bench check passed 19 of 19 items on main before and after, and 18 of 19
on release 2.0, where only ``reset_sweep`` failed. The 45 new ring trials
add 115 us of simulated time to the 1,764 us of ``reset_sweep`` (7%).
Other work on the machine moves single runs by up to 20% between repeats:
two earlier builds of the same sweep on main took 15.7 and 14.1 s for
``reset_sweep`` and 41.7 s for ``reset_rules``.

At ``ring_clk`` 1 ns, as the broken copies of the RTL run them,
``reset_rules`` (195 ring trials in the sweep, 67 with all four resets)
passes on main in 53.6 s, two runs at a time, and ``reset_rules_alone``
passed in 32.0 s on commit 1d8ab68.

6. Not done or open here
========================

- ``make check-bench-faults`` was not run whole. It stops on main before
  this run, since the line that ``desc_discard_count`` changes is no longer
  in the mended desc_out.sv. Of its broken copies, ``ring_height_kept``,
  ``ring_ack_at_execute_alone``, ``ring_error_branch_alone``,
  ``ring_ack_kept``, ``probe_reset_value``, ``ring_status_bit``,
  ``ring_framed_reset``, ``sync_one_stage``, ``cam_read_gray_kept``,
  ``cam_write_gray_kept``, ``desc_packet_open_kept`` and
  ``desc_read_pointer_kept`` were caught by the checks that they are held
  to, the first three on the final testbench and the others on that of
  commit 1d8ab68, before the weight word came first. The intact runs and
  the other copies were not run, and no copy that ran shows the new checks,
  so the list of checks seen failing was not brought up to date.
- The sign-off's coverage, mutant and gate-level checks were not run.
- The release 2.0 times before this run were not measured here. Run 29
  gives them on other cores.
- The trials start each core reset on a ring edge, in steps of one ring
  cycle, so two steps of each table access meet the window in which
  release 2.0 fakes an answer. ``ring_answers`` steps through that window
  in 0.5 ns.

7. Afterwards
=============

On main with these trials (commit e1ba956, which adds records and documents
to them), ``make -j1 check-bench-faults check-bench-faults-fails CPUS=12
FAULT_THREADS=1`` passed every copy and intact run in 29 min 23 s on one
core:

::

   bench_faults: PASS 28 of 29 broken copies caught by the checks that they are held to, 1 listed misses not caught, 4 intact runs pass

The listed miss is ``ring_ack_at_execute_alone`` (run 31). The sign-off's
coverage and mutant checks on the same commit are given in run 32.
