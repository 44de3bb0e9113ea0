.. ==========================================================================
.. 29_reset_answers.rst   Ring answers and FAB_DISCARDS under resets
.. ==========================================================================

==================================================
Run 29: Ring Answers and FAB_DISCARDS under Resets
==================================================

1. Purpose
==========

Commit 548157c mends two reset defects of release 2.0 seen at the ports. A
core reset cleared the response of the register bank while the crossing
reset cleared its acknowledge toggle, so the ring node could take the
cleared toggle for an answer and return ok with data 0, also for a refused
access. A fab reset a few ns after a beat was taken could count the next
descriptor in ``FAB_DISCARDS`` although the port took it, because the count
came from a read pointer two core cycles old. No bench run
showed either defect, and the bench's reset trials ran ``ring_clk`` at 1 ns,
although the crossing into ``ring_clk`` at its 10 ns sets the 50 ns minimum
reset (specification, section 11).

This run adds one bench run for each defect, moves the reset trials to the
10 ns ring clock, and runs both on the release 2.0 RTL (rtl/ of commit
f703590, in a scratch copy of the tree with the new bench) and on the RTL of
548157c. This run changes no RTL.

2. Changes
==========

- ``ring_answers`` (tb/reset_answer_rules.svh, ring at 10 ns) lowers
  ``core_rst_n`` for 60 ns, starting 0 to 60 ns after the ``ring_clk`` edge
  that samples the last byte of a request, in steps of 0.5 ns. The requests
  are a read of ``ID``, a read of the unmapped address 0x0200 and a write to
  lane 3 of flat-field word 0x5110 (address 0x511C) while ``ENABLE`` is 1,
  each as an odd- and an even-numbered access after a reset: 121 steps, 726
  trials. An ok read of ``ID`` must carry 0x44534531, the other two must get
  an error or no answer, and the lane must read back unchanged once the
  reset has cleared ``ENABLE`` (interface specification, sections 4.1 and
  4.2).
- ``fab_discards`` runs the new case ``fab_discards`` with ``desc_tready``
  high. Its lines hold 30 one-pixel blobs 250 columns apart, shifted by 125
  columns in every second line, scored at eight times the centre pixel with
  ``THRESHOLD`` 1016 and ``CLEANUP_K`` 1, so each line end after line 0
  emits 30 descriptors back to back. ``fab_rst_n`` is lowered for 50 ns, 0
  to 11.5 ns after the edge that takes beat 9 of a line end, in steps of
  0.5 ns, one step in each of 24 line ends. ``FAB_DISCARDS`` must rise by
  the descriptors that never reach the port, and the rest must arrive once
  and in order (interface specification, section 7). A beat shown with
  ``desc_tready`` high is taken at the next edge, so no port beat is lost
  uncounted here.
- Both are one extra bench of the sign-off settings.
- ``reset_sweep`` and ``core_reset`` in the bench, and the ``reset_rules``
  extra bench, run ``ring_clk`` at 10 ns. At 10 ns neither a 50 ns core
  reset nor the random release gaps of ``reset_rules`` hold a whole access,
  so the run made no access with the core half in reset. Every second core
  reset alone is now held until an access made during it is answered, and
  every fourth trial of all four resets stretches the gap after a ring
  release ahead of the core to hold one. At 1 ns the run is unchanged: its
  log on 548157c is line for line that of the bench before.
- Specification, section 17 lists every bench run with its clock periods.

3. Ring answers
===============

Release 2.0 answered ok in every trial whose reset started 20.0 to 37.5 ns
after the edge, for all three requests and both parities, 216 of 726
trials. The read of ``ID`` then carried 00000000 and the refused write
carried its own data. No refused write was made, and no answer was lost.
Some lines of the run (the bench stops at 200 errors, so the counts below
come from a scratch copy of the release 2.0 tree whose error limit was
raised):

::

   ERROR 194235.710 ns: core reset 20.0 ns after the last byte of an ID read, an odd-numbered
     access after a reset: answered ok with 00000000, not 44534531
   ERROR 195425.710 ns: core reset 20.0 ns after the last byte of a read of an unmapped address,
     an odd-numbered access after a reset: answered ok with 00000000, not with an error or no answer
   ERROR 197035.710 ns: core reset 20.0 ns after the last byte of a refused flat-field write,
     an odd-numbered access after a reset: answered ok with 1bd5cc8b, not with an error or no answer
   BENCH FAIL (216 errors)

The outcomes of the 242 trials of each request are given below.

.. table:: ring_answers outcomes, release 2.0 and 548157c

   ===============================  =====================  ==============
   Request                          Release 2.0            548157c
   ===============================  =====================  ==============
   read of ``ID``                   ok 162, error 80       ok 90, error 152
   of which ok with 00000000        72                     0
   read of 0x0200                   ok 72, error 170       error 242
   refused write to 0x511C          ok 72, error 170       error 242
   lost                             0                      0
   failing trials                   216 of 726             0 of 726
   verdict                          BENCH FAIL             BENCH PASS
   ===============================  =====================  ==============

On 548157c each of the 90 ok reads of ``ID`` carries 0x44534531, and the
two parities give the same counts on both RTLs.

4. FAB_DISCARDS
===============

The two RTLs lose the same descriptors, one where the reset starts 3.5 to
7.0 ns after the beat, and both deliver every other descriptor once and in
order (780 of 780 compared, 772 received, no mismatch). Release 2.0 counts
one descriptor more where the reset starts 7.5 to 9.0 ns after the beat,
when the descriptor after it has been popped and taken at the port:

::

   ERROR 1556745.710 ns: fab reset 7.5 ns after beat 9 of a line end was taken:
     FAB_DISCARDS rose by 1, but 0 descriptors never reached the port
   ERROR 1852665.710 ns: final read of 0048: got 0000000c (ok), expected 00000008
   BENCH FAIL (5 errors)

The counts by start of the reset are given below.

.. table:: fab_discards by delay after the taken beat

   ==============  ==========  ==================  ==================
   Delay (ns)      Lost        Count, release 2.0  Count, 548157c
   ==============  ==========  ==================  ==================
   0.0 to 3.0      0           0                   0
   3.5 to 7.0      1           1                   1
   7.5 to 9.0      0           1                   0
   9.5 to 11.5     0           0                   0
   total of 24     8           12                  8
   ==============  ==========  ==================  ==================

5. Reset trials at 10 ns
========================

None of the three runs fails on the release 2.0 RTL at 10 ns, before or
after the held accesses. Their core reset trials hit writes, whose faked
ok answer carries the written data, and the write after the reset replaces
the target, so a fake cannot be seen. ``reset_sweep`` at 10 ns shows such
answers only in its tally: writes hit by a core reset ended ok 22 and
error 21 on release 2.0 against ok 18 and error 25 on 548157c. All three
pass on both RTLs.

The trials scale with the ring clock as listed below (548157c).

.. table:: Trials of the reset runs at ring 1 ns and 10 ns

   ====================================================  ======  ======
   Trials                                                1 ns    10 ns
   ====================================================  ======  ======
   ``reset_sweep`` ring write trials (core and ring)     122     86
   ``reset_rules`` writes hit by all four resets         61      43
   ``reset_rules`` accesses with the core half in reset  35      26
   ``reset_rules`` first accesses after a release        163     145
   ====================================================  ======  ======

The camera FIFO and descriptor trials are the same at both periods (64 and
10 in ``reset_sweep``, 64 and 28 more in ``reset_rules``). Of the 26
accesses in reset at 10 ns, 16 are made in core resets alone and 10 between
a ring release and a later core release. Before the held accesses the 10 ns
run made none.

6. Run times
============

Times are Verilator's wall times on cores 10 to 12. The bench's runs come
from ``signoff run signoff/alnasl_dse.toml --only lock,design,bench``, three
runs at a time, and the extra benches from the same binary, three at a
time. Other work on the machine moved single runs by up to 25% between
repeats.

.. table:: Verilator times of the reset runs (s)

   =======================  ===========  ===========  ===========  ===========
   Run                      2.0, before  548, before  2.0, after   548, after
   =======================  ===========  ===========  ===========  ===========
   ``reset_sweep``          8.3          7.9          15.6         16.0
   ``core_reset``           5.1          4.7          11.0         9.4
   ``reset_rules``          35.7         34.6         39.8         39.3
   ``ring_answers``                                   3.2 (stops)  5.0
   ``fab_discards``                                   16.9         18.3
   bench, twelve runs       77           75           101          96
   =======================  ===========  ===========  ===========  ===========

"Before" is the bench as found, with ``ring_clk`` at 1 ns in the three
reset runs, and "after" the bench of this run at 10 ns. The bench check
passed 19 of 19 items each time. The sign-off advises 40 s for all runs,
and the twelve runs alone now take 96 s on 548157c, about 21 s more than
before, of which the two reset runs at 10 ns take 13 s. The extra benches
add 62 s for the three reset runs here.

On commit 30d081d, the last of the bench and its documents, the bench
check passed 19 of 19 items again with its runs at 87 s (``reset_sweep``
11.7 s, ``core_reset`` 8.9 s), and ``reset_rules``, ``ring_answers`` and
``fab_discards`` passed in 44.0, 6.2 and 20.0 s on a busier machine.

7. Not done or open here
========================

- The three reset runs at 10 ns do not fail on the release 2.0 RTL. The
  faked answer is caught only by ``ring_answers``.
- The sign-off's coverage, mutant and gate-level checks were not run. They
  run the extra benches, which now take about 62 s for the reset runs
  alone, against 35 s before.
- ``make check-bench-faults`` was not run. It still runs ``reset_rules``
  and ``reset_rules_alone`` at 1 ns, where the trials are unchanged.
- The core resets of ``gate_timing`` and the fab reset of ``labels`` stay
  at a 1 ns ring clock. Neither meets the ring crossing with an access in
  flight.
- ``ring_answers`` and ``fab_discards`` run at the bench's fixed clock
  phases. The steps of 0.5 ns move the reset against the core and fab
  edges, but not the ring phase.
- The release 2.0 figures come from the bench of commit 6c45437, whose
  messages differ from 30d081d only in the notes of ``fab_discards``. A
  rebuild on 30d081d stopped when the C++ compiler was terminated, and was
  not repeated.
