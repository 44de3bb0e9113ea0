.. ==========================================================================
.. releases.rst   Releases of Alnasl-DSE and their sign-off
.. ==========================================================================

=============================
Alnasl-DSE Release History
=============================

Alnasl-DSE (``alnasl_dse``) is one flat ASAP7 block with a 1.0 GHz core
clock and 21 SRAM macros. Releases 1.0 and 1.1 are built from the RTL frozen
at commit f32297c, with ``MAC_COLUMNS`` at 32 and 40,000 core cycles a line.
Release 1.1 is the routed 1.0 layout with one hold ECO and no change of
function. Each release was signed off by a whole sign-off from a clean clone
and by a release run, which applies the sign-off command's release bars to
the build of that sign-off.

1. Releases
===========

The releases are listed below with the runs that signed them off.

.. table:: Releases

   =======  =======  ===============================  ==============  ===========  ================================
   Release  Commit   Layout                           Whole sign-off  Release run  Sign-off configuration
   =======  =======  ===============================  ==============  ===========  ================================
   1.0      5cc81a1  frozen RTL f32297c               run 10          run 11       ``signoff/alnasl_dse.toml``
   1.1      213fbcf  1.0 layout and 237 hold buffers  run 14          run 15       ``signoff/alnasl_dse_eco.toml``
   2.0      765d798  frozen RTL 91ad199, 40 columns   run 24          run 25       ``signoff/alnasl_dse.toml``
   =======  =======  ===============================  ==============  ===========  ================================

A release is built from its own commit and never from main. The
configuration in the table is that of the release's commit. Release 2.0 is
commit 765d798, the tree that its release run judged (section 5).

2. Release 1.0
==============

2.1 Contents
------------

The RTL was frozen at commit f32297c, the one-line fix of the descriptor
discard count that the reset sweep found after the first freeze at e82d9cf.
Its synthesis gives 44,773 standard cells of 6,606.2 um2 and 21 SRAM macros
of 15,706.2 um2, and the die of 263.52 x 177.12 um (46,674.7 um2) is bounded
by a goal of the locked sign-off limits (run 10). Later RTL changes need a
reason from a report, a review or a failing test.

2.2 Sign-off
------------

Run 10 (runs/10_closure_signoff.rst) was a whole ``make signoff_record``
from a clean clone of commit 5921c95 with an empty build folder. It took
111 minutes on nine cores, wrote runs/signoff.csv and ended as follows.

::

   SIGNOFF PASS alnasl_dse: 30 passed; not applicable: frozen, antenna, levels, record

Run 11 (runs/11_release_1_0.rst, recorded in commit 88eaec5) applied
``make release`` to the clean build of run 10, fast-forwarded to commit
5d8d23a. That commit holds the tree of 5cc81a1 less the run 10 record, and
its design, constraints, flow and views equal those of 5921c95. The run
took 78 minutes and ended as follows.

::

   SIGNOFF PASS alnasl_dse: 31 passed; not applicable: frozen, antenna, levels

At the release only the design's own twelve bench runs count for coverage
and mutants. They reached 99.9% of lines and 98.9% of branches and caught
30 of 30 drawn mutants and 20 of 20 in control logic (run 11). The record
check found all 16 of its items within their bounds of runs/signoff.csv, so
the figures of run 10 stand for the release. signoff/pending was empty. CI
(``.ci/run``, which calls ``make ci``) passed on a clean clone of commit
5d8d23a with 11 of 11 steps in 12.6 minutes on six cores.

2.3 Targets and results
-----------------------

The targets of the specification are listed below against the measured
results of release 1.0.

.. table:: Targets and results of release 1.0

   ============================  ==================================  ==========================================  =====================================
   Target                        Specification                       Measured                                    Run
   ============================  ==================================  ==========================================  =====================================
   Throughput                    at most 40,000 core cycles a line   40,000 (``FIGURE line_cycles``)             run 10, sign-off bench
   Setup at SS, 5% OCV           slack at least 0                    +101.6 ps (func), +3.836 ns (shift)         run 10, sign-off slack
   Hold at SS, TT and FF         slack at least 0                    +3.6 ps (worst, FF), +39.7 ps (SS)          run 10, sign-off slack
   core_clk insertion at SS      at most 350 ps                      339.8 ps (own check), 338.4 ps (sign-off    run 10, ``make check-clock-tree``
                                                                     latency), 295.7 ps mean
   Skew among unscheduled flops  at most 80 ps                       46.5 ps (sign-off), 40.9 ps (own check)     run 10, sign-off clocks
   Scheduled offsets             within 60 ps, met within 15 ps      none planned, named paths at least 44 ps    run 10, ``make timing_evidence``
   Hold buffers                  under 10% of cell area              3.94% at SS and FF                          run 10, ``make check-hold-buffers``
   Idle power                    at most 15% of full load            6.4% (1.27 of 19.70 mW)                     run 10, ``make check-idle-power``
   SLVT share                    at most 25% of cells                3.55%, no flop or clock cell                run 10, ``make check-slvt``
   Utilization, outline          54%, 3:2                            53.66%, 259.20 x 172.80 um                  run 10, ``make check-utilization``
   Die area                      at most 46,675 um2                  46,674.7 um2                                run 10, sign-off goals
   Routing layers                signals M1 to M7, M8 and M9 power   held                                        run 10, sign-off routing
   Static IR drop                at most 3% per rail                 2.63%                                       run 10, sign-off ir
   Power on the workload         none set                            55.7 mW                                     run 10, sign-off power
   Cells                         planned 50,000, ceiling 100,000     44,773 after synthesis                      run 10, sign-off size
   DRC, LVS                      no marker beyond a stock block's    pass                                        run 10, sign-off drc and lvs
   ============================  ==================================  ==========================================  =====================================

SRAM timing and power rest on the kit's typical-only SRAM views, so figures
through the SRAMs are estimates.

2.4 Closed at release 1.0
-------------------------

- The specification, interface specification (with test mode in section
  8), integration notes written as a datasheet, and the review record, in
  which every finding of both plan reviews has its fix and its covering run
  (doc/design_review.rst).
- The bit-exact reference model and the bench cases that it generates.
- The full RTL at ``MAC_COLUMNS`` = 32 with twelve bench runs, among them
  ``reset_sweep`` (each reset alone at 50 ns, started in each cycle of a
  ring, camera FIFO and descriptor transfer), ``test_mode`` (every domain on
  ``scan_clk``, a ring access and camera lines through to checked
  descriptors), and an extra bench in which every clock gate is held open.
- Coverage 99.9% of lines and 99.3% of branches, with no exclusion (run
  10). The mutant check catches 30 of 30 drawn mutants and 20 of 20 in
  control logic (run 10), and 29 of 30 and 20 of 20 with seed 2
  (build/so_mut_seed2_final, bench of 5921c95).
- The whole sign-off of run 10: bench, coverage, mutants, gatesim, equiv,
  rtl, crossings, slack, clocks, electrical, drc, lvs, ir, power, rebuilt,
  goals and faults (9 of 9 planted faults caught) among its 30 checks.
- The project's own checks on run 10: scan shift through all 16 chains,
  four-state reset, utilization, insertion delay and skew, hold-buffer
  share, SLVT share (which also keeps flops and clock cells out of SLVT) and
  idle power (6.4% of full load) pass.
- Timing evidence from the routed layout (``make timing_evidence``): the
  worst endpoints, the specification's named paths, every SRAM clock pin
  against its branch and each clock's insertion delay at SS and FF, in the
  record of run 10 and the integration notes.
- The hand-off views (LEF, Liberty at SS, TT and FF, each from a session of
  its own, and the SDC with the schedule) are committed in views/ and held
  to the layout by the rebuilt check. Netlist and SPEF are rebuilt by
  ``make views`` and are not committed for their size.

2.5 Open at release 1.0
-----------------------

- One mutant of the seed-2 draw survives. The front idle hold with bit 1 of
  its count inverted closes the front gate after 14 idle cycles in place of
  16. It can show at the ports only in the gate bit of ``STATUS`` or the
  timing of an access in those two cycles, where no run places one. The
  review record, section 4, gives the argument.
- Core resets are not swept across the descriptor transfer, and the camera
  trials start from FIFO pointer 0 only. Shift is not simulated on the RTL,
  and no run changes ``test_mode`` while clocks run.
- The Liberty views' clock-to-output arcs carry no OCV derate, and the ring
  input's setup arc is 10.4 ps larger at SS than the flat figure less the
  uncertainty, for a cause not yet found (integration notes, section 7.1).
- Margins are thin in two places. Hold at FF is +3.6 ps, and the latest
  ``core_clk`` macro clock pin arrives at 342.6 ps against the 350 ps
  insertion budget (368.9 ps late, with the 5% derate).
- No skew schedule is in force, because no named path needs one (at least
  44 ps of slack), so the code that applies an offset has never run.
- Synthesis adds no leaf clock gates, because the equivalence checker could
  not prove a netlist with them. The 17 leaf gates of the RTL on the
  ungated branches bring idle power within the target.
- The bench's twelve runs take 72 s of Verilator time on a loaded machine
  (run 10), over the 40 s that keeps gatesim and mutants quick.

2.6 Building and sign-off
-------------------------

Release 1.0 is checked out by its commit, because the tag ``release-1.0``
is not held in the repository.

::

   git checkout 5cc81a1 && make signoff
   make release

At that commit ``make signoff`` rebuilds the block to GDS from the frozen
RTL and scripts, builds the hand-off views and runs ``signoff run
signoff/alnasl_dse.toml``. ``make signoff_record`` also renews
runs/signoff.csv, and ``make release`` runs the same configuration with
``--release`` on that build.

3. Release 1.1
==============

3.1 Contents
------------

Release 1.1 is the routed 1.0 layout with one hold ECO of 237 delay buffers
(run 12), hand-off views written from the ECO layout with every arc on one
convention, and new bench checks of the reset, test-mode and idle-gate
rules. It changes no function, so it carries no RTL patch. The RTL frozen
at commit f32297c stands in the lock from release 1.1 on, and a later
change is an ECO on the routed 1.0 database (specification, section 1.3).
The ECO has its own sign-off configuration with the locked limits of
release 1.0, a ``[frozen]`` table that starts at the 1.0 layout, and its
hold and setup targets as goals.

3.2 Sign-off
------------

Run 13 (runs/13_eco_signoff_gatesim.rst), the first whole sign-off of the
ECO layout, failed only in gate simulation, where the new reset trials ran
past its time limit. The trials now run on the RTL alone, as the bench run
``reset_rules``.

Run 14 (runs/14_release_1_1_signoff.rst) was a whole ``make
signoff_record`` from a clean clone of commit 685623d with an empty build
folder. That commit has the design, constraints, flow and views of release
1.1. The run took 108 minutes on 15 cores, renewed runs/signoff.csv and
ended as follows.

::

   SIGNOFF PASS alnasl_dse_eco: 31 passed; not applicable: antenna, levels, record

Run 15 (runs/15_release_1_1.rst) applied ``make release`` to the build of
run 14 in the same clone, fast-forwarded to commit 213fbcf. The commits
between 685623d and 213fbcf changed only the README, the integration notes,
the review record and the records of runs 13 and 14. The run took 90
minutes and ended as follows.

::

   SIGNOFF PASS alnasl_dse_eco: 32 passed; not applicable: antenna, levels

The design's own bench alone reached 99.9% of lines (1,512 of 1,514) and
98.9% of branches (732 of 740), and caught 30 of 30 drawn mutants and 20 of
20 in control logic (run 15). The record check found all 16 of its items
within their bounds, so every recorded figure of run 14 stands for the
release. signoff/pending was empty. CI passed on a clean clone of commit
1c3cbdb with 11 of 11 steps in 15.7 minutes on 15 cores, after run 14.

3.3 Targets and results
-----------------------

The targets of the specification and the goals of the ECO are listed below
against the measured results of release 1.1. The run 13 clone is the clean
clone of commit feeab1e, which holds the same ECO layout, and the project's
own checks that run 14 reports ran there.

.. table:: Targets and results of release 1.1

   ============================  ==================================  ==========================================  =====================================
   Target                        Specification                       Measured                                    Run
   ============================  ==================================  ==========================================  =====================================
   Throughput                    at most 40,000 core cycles a line   40,000 (``FIGURE line_cycles``)             run 14, sign-off bench
   Setup at SS, 5% OCV           slack at least 0, ECO goal +90 ps   +101.6 ps (func), +3.835 ns (shift)         run 12, sign-off slack
                                 (func) and +3.5 ns (shift)
   Hold at SS, TT and FF         slack at least 0, ECO goal +10 ps   +12.3 ps (worst, FF, both modes),           run 12, sign-off slack
                                 at SS and FF                        +41.7 ps (SS)
   core_clk insertion at SS      at most 350 ps                      342.7 ps (latest macro pin), 298.5 ps mean  run 13 clone, ``make check-clock-tree``
   Skew among unscheduled flops  at most 80 ps                       38.9 ps (own check)                         run 13 clone, ``make check-clock-tree``
   Scheduled offsets             within 60 ps, met within 15 ps      none planned, named paths at least 44 ps    run 12, ``make timing_evidence``
   Hold buffers                  under 10% of cell area              4.14% at SS and FF                          run 12, ``make check-hold-buffers``
   Idle power                    at most 15% of full load            6.5% (1.261 of 19.520 mW)                   run 13 clone, ``make check-idle-power``
   SLVT share                    at most 25% of cells                3.53%, no flop or clock cell                run 12, ``make check-slvt``
   Utilization, outline          54%, 3:2                            53.70%, 259.20 x 172.80 um                  run 12, ``make check-utilization``
   ECO cells of the 1.0 layout   none moved or removed               237 added, 0 moved, 0 removed               run 12, sign-off frozen
   Die area                      at most 46,675 um2                  46,674.7 um2                                run 14, sign-off goals
   Routing layers                signals M1 to M7, M8 and M9 power   held                                        run 14, sign-off routing
   Static IR drop                at most 3% per rail                 2.63% (18.4 mV)                             run 14, sign-off ir
   Power on the workload         none set                            55.7 mW (estimate)                          run 14, sign-off power
   Cells                         planned 50,000, ceiling 100,000     44,773 after synthesis                      run 14, sign-off size
   DRC, LVS                      no marker beyond a stock block's    pass                                        run 14, sign-off drc and lvs
   ============================  ==================================  ==========================================  =====================================

SRAM timing and power rest on the kit's typical-only SRAM views, so figures
through the SRAMs are estimates.

3.4 Closed at release 1.1
-------------------------

- The specification, interface specification (with test mode and its
  entry and exit sequence in section 8), integration notes written as a
  datasheet, and the review record, in which every finding of both plan
  reviews has its fix and its covering run (doc/design_review.rst).
- The bit-exact reference model and the bench cases that it generates.
- The full RTL at ``MAC_COLUMNS`` = 32 with twelve bench runs.
  ``idle,gate_timing,test_mode_entry`` reads ``STATUS`` in the cycle in
  which each idle gate closes and enters and leaves test mode with every
  clock running, ``test_mode`` runs every domain on ``scan_clk``, and
  ``reset_sweep`` starts each reset alone in each cycle of a ring, camera
  FIFO and descriptor transfer. Two extra runs on the RTL hold every clock
  gate open and, in ``reset_rules``, start each reset alone and all four
  together at 50 ns in each cycle of a ring write, a camera FIFO word (from
  random pointer positions and the Gray wraps) and a descriptor leaving the
  queue (one entry, part full and full), release the four in nine orders
  and check an access in the first cycle after each reset.
- Coverage 99.9% of lines and 98.9% of branches by the design's own bench
  alone (runs 14 and 15), with no exclusion. The mutant check catches 30 of
  30 drawn mutants and 20 of 20 in control logic by the own bench alone
  (runs 14 and 15), and 30 of 30 and 20 of 20 with seed 2
  (build/so_mut_seed2, bench of commit feeab1e), where the idle hold
  survivor of release 1.0 is now caught.
- The hold ECO (run 12): +12.3 ps of hold at FF in both modes, against
  +3.6 ps on the 1.0 layout, with setup unchanged and every cell of the 1.0
  layout in place, in the ECO's own sign-off configuration and goals.
- The whole sign-off of run 14 and the release run of run 15: bench,
  coverage, mutants, gatesim, equiv, rtl, crossings, frozen, slack, clocks,
  electrical, drc, lvs, ir, power, rebuilt and goals (the ECO's hold and
  setup targets and the die area) among their 31 and 32 checks, record (run
  15), and faults (9 of 9 planted faults caught, four of them on the ECO
  layout's files).
- The project's own checks on the ECO layout (run 13 clone): scan shift
  through all 16 chains, four-state reset, utilization, insertion delay and
  skew, hold-buffer share, SLVT share (which also keeps flops and clock
  cells out of SLVT) and idle power (6.5% of full load) pass.
- The hand-off views (LEF, Liberty at SS, TT and FF, each from a session of
  its own, and the SDC with the schedule) come from the ECO layout and are
  held to it by the rebuilt check. Every Liberty arc carries the block's 5%
  derate and no clock uncertainty, and ``make timing_evidence`` holds the
  views within 1.0 ps of the flat timing at one port of each interface at
  SS and FF (integration notes, section 7.1). Netlist and SPEF are rebuilt
  by ``make views`` and are not committed for their size.

3.5 Open at release 1.1
-----------------------

- The views come from the router's extraction, and the sign-off's own
  extractor finds about 8% less net capacitance. The ring input's setup
  arc therefore stands 10.4 ps above the sign-off's flat figure at SS, and
  the arcs that bound hold at the chip are up to 5.4 ps optimistic at SS
  against it (integration notes, section 7.1). The TT view is not compared
  in release 1.1.
- The new worst hold endpoint of the ECO layout (+12.3 ps, a flat-field
  table's address) got no buffer, because the router's extraction read it
  over the ECO's 16 ps margin.
- The reset trials of ``reset_rules`` run on the RTL only, since on the
  routed netlist they ran past the gate simulation's 20 minute limit (run
  13), and at a release only the twelve runs of the design's own bench
  count for coverage and mutants.
- The camera reset trials compare the line-end words of each trial, not
  every pixel word, and a full descriptor queue accepts an abort count of 7
  or 8. The ring trials' read-back checks and the error branch of an access
  during reset were not seen failing on a broken copy of the RTL. Accesses
  during a core reset are tried only with the ring at 1 ns. Shift is not
  simulated on the RTL.
- The latest ``core_clk`` macro clock pin arrives at 342.7 ps against the
  350 ps insertion budget (368.9 ps late, with the 5% derate).
- No skew schedule is in force, because no named path needs one, so the
  code that applies an offset has never run.
- Synthesis adds no leaf clock gates, because the equivalence checker could
  not prove a netlist with them. The 17 leaf gates of the RTL on the
  ungated branches bring idle power within the target.
- The bench's twelve runs take 112 s of Verilator time (run 14), over the
  40 s that keeps gatesim and mutants quick.

3.6 Building and sign-off
-------------------------

Release 1.1 is checked out by its commit.

::

   git checkout 213fbcf && make signoff
   make release

At that commit ``make signoff`` rebuilds the 1.0 layout unchanged from the
frozen RTL and scripts, runs the hold ECO on its database (``make eco``),
builds the hand-off views from the ECO layout and runs ``signoff run
signoff/alnasl_dse_eco.toml``, the ECO's configuration. The whole run took
about 100 minutes from an empty build in run 13. ``make signoff_record``
also renews runs/signoff.csv, ``make release`` runs the ECO's configuration
with ``--release`` on that build, and ``make signoff_1_0`` signs off the
1.0 layout with ``signoff/alnasl_dse.toml``.

4. Main after release 1.1
=========================

Run 16 (runs/16_bench_faults.rst) added tests and evidence on main, with the
design, constraints, layout scripts, ECO and views of release 1.1. These
changes are not part of release 1.1. No whole sign-off or release run was
made on main after 213fbcf, and main then took up the 2.0 grade, whose
state the README gives.

Closed on main:

- ``reset_rules`` also resets the ring in each of the first cycles of a
  request that the ring keeps sending, and the core six times in a packet
  taken with ``desc_tready`` high, where the queue is mostly empty while
  the packet is open.
- ``make check-bench-faults`` (in CI, run 16): 23 broken copies of the RTL,
  each one line changed as a real reset, crossing or idle-gate fault would,
  end in a bench failure at the check that each is held to, and the three
  bench runs used pass on the intact RTL. 23 of the 34 reset and gate
  timing checks that it lists are seen failing, among them the read-back of
  the first ring access, the error answer during a core reset and, in the
  run ``reset_rules_alone`` without the sweep, the camera trials' line-end
  check. ``make check-bench-faults-fails`` sees the judge refuse a change
  without effect.
- ``make timing_evidence`` also compares the TT view. On the ECO layout,
  with the sign-off parasitics of run 14, every arc at SS, TT and FF lies
  within 0.5 ps of the flat figure (run 16, integration notes, section
  7.1).
- The function checks of the sign-off (``make signoff_function``: lock,
  design, bench, coverage, mutants) ended in ``SIGNOFF PARTIAL
  alnasl_dse_eco (not signed off): 5 passed`` on commits 228ce7c and
  4d32663 (run 16). On 4d32663 the own bench alone covered 99.9% of lines
  and 98.9% of branches and caught 30 of 30 drawn mutants and 20 of 20 in
  control logic.
- CI passed on a clean clone of commit 0c08fda with 13 of 13 steps in 25.1
  minutes on 15 cores, and on 8b301d9 in 21.0 minutes, after run 15.

Open on main:

- Of the 34 reset and gate timing checks that ``make check-bench-faults``
  lists, 11 are not yet seen failing on a broken copy, among them the
  camera trials' step check, the ring trials' acknowledged-write checks and
  the descriptor trials' check that the beat on the port is taken in the
  first cycle (run 16 names each).
- The bench's twelve runs take 92 s (228ce7c) and 101 s (4d32663) of
  Verilator time (run 16), still over the 40 s that keeps gatesim and
  mutants quick.

5. Release 2.0
==============

5.1 Contents
------------

Release 2.0 is the 40-column grade: ``MAC_COLUMNS`` at 40, four core cycles
a pixel and 32,000 cycles a line, with the RTL frozen at commit 91ad199
(53,030 cells of 7,862.5 um2 and a die of 270.00 x 181.44 um, 48,988.8 um2,
which the locked limits bound as a goal). Its layout is layout C of run 17,
rebuilt byte for byte at seven threads in runs 18 and 24, with no ECO. The
views are written from the flow's extraction stage, whose parasitics equal
the sign-off's (run 23).

5.2 Sign-off
------------

Run 18 (runs/18_first_signoff_2_0.rst), the first whole sign-off of the
layout, failed only in faults: the idle-power check on the netlist with its
root gates tied open had no verdict within the hour. Run 20
(runs/20_root_gates_open.rst) let that check run to its end (2 hours 15
minutes, 85.8% of full load, caught) and found the time in the bench's
table loading, where the simulator's activity recording costs about twenty
times a plain run with every branch clocked. The configuration now gives
every command four hours.

Run 24 (runs/24_signoff_2_0.rst) was a whole ``make signoff_record`` from a
clean clone of commit 5abc7f0 with an empty build folder and an empty HOME.
It took 4 hours 19 minutes on eleven cores, renewed runs/signoff.csv
unchanged and ended as follows.

::

   SIGNOFF PASS alnasl_dse: 30 passed; not applicable: frozen, antenna, levels, record

Run 25 (runs/25_release_2_0.rst) applied ``make release`` to the build of
run 24, fast-forwarded to commit 765d798. The commits between 5abc7f0 and
765d798 change records, documents, CI, comments and the project's own check
of broken RTL copies, and no design, bench, constraint, layout script, view
or sign-off setting; make rebuilt nothing. The run took 3 hours on twelve
cores with an empty HOME and ended as follows.

::

   SIGNOFF PASS alnasl_dse: 31 passed; not applicable: frozen, antenna, levels

At the release only the design's own twelve bench runs count for coverage
and mutants. They reached 99.9% of lines and 98.9% of branches and caught
29 of 30 drawn mutants (bar 85%) and 19 of 20 in control logic (bar 70%).
The record check found all 16 of its items within their bounds of
runs/signoff.csv, so the figures of runs 18 and 24 stand for the release.
Faults caught 10 of 10, ``root_gates_open`` in 1 hour 56 minutes.
signoff/pending was empty. CI passed on a clean clone of commit 472a037
with 18 of 18 steps in 19.5 minutes in three lanes on 15 cores; the later
commits up to 765d798 change records and documents only.

5.3 Targets and results
-----------------------

.. table:: Targets of release 2.0

   ==============================  ==============================  ===============================  =================================
   Target                          Specification                   Release 2.0                      Run
   ==============================  ==============================  ===============================  =================================
   throughput                      at most 32,000 cycles a line    32,000                           25, sign-off bench
   setup at SS, 5% OCV             slack at least 0                +65.2 ps func, +3.777 ns shift   25, sign-off slack
   hold at SS, TT and FF           slack at least 0                +6.2 ps shift FF, +10.6 ps func  25, sign-off slack
   core_clk insertion at SS        at most 350 ps, skew 80 ps      337.3 ps, skew 24.0 ps           24, make check-clock-tree
   hold buffers, SLVT              under 10% of area, at most 25%  5.10%, 2.78%                     24, own checks
   idle power                      at most 15% of full load        5.4%                             24, make check-idle-power
   utilization and outline         54%, 3:2                        54.59%, 265.68 x 177.12 um core  24, make check-utilization
   die area                        at most 48,989 um2              48,988.8 um2                     25, sign-off goals
   static IR drop                  at most 3% per rail             2.52% (17.7 mV)                  25, sign-off ir
   power on the workload           none set                        54.3 mW (estimate)               25, sign-off power
   cells                           50,000 planned, 100,000 max     53,030                           25, sign-off size
   hand-off views                  arcs within 1.0 ps              within 0.7 ps of the sign-off's  23, make timing_evidence
   ==============================  ==============================  ===============================  =================================

5.4 Closed at release 2.0
-------------------------

- The reference model and the bench cases at 40 columns, with the cases of
  review findings D1, D2 and D4 and the ``queue_stall`` case of D5, whose
  stall of 1,104 cycles the bench measures as specification 8.1 derives
  (run 22).
- The RTL freeze and outline (D3), the encoder's unit test at 40 and 32
  columns, and the 32-entry pixel queue (D6).
- The layout with its planned clock tree, whose latest pin arrives at
  337.3 ps late at SS without derates against the 350 ps budget
  (specification 9), and the north VSS strap (IR drop 2.52%).
- The whole sign-off of run 24 and the release run of run 25, with 10 of 10
  planted faults caught in each, among them ``root_gates_open`` and the new
  ``weak_sram_clock_buffers``.
- The project's own checks on the clean build of run 24, which run 25
  judged, idle power 5.4% of full load among them.
- Hand-off views from the kit's extraction: every arc within 0.7 ps of the
  sign-off's flat timing at SS, TT and FF (run 23), and the integration
  notes at 40 columns.
- Broken RTL copies for 28 of the 34 reset and test-mode checks of the
  bench, with the other six listed with their reasons (run 21).

5.5 Open at release 2.0
-----------------------

- Finding D5: the 32-entry run queue loses up to 1,828 cycles a line
  (derived only) where more than 19 runs close early in a line; the worst
  sustained case is 33,828 cycles a line (specification 8.1).
- Mutant 91, the reset of the encoder's copy pipeline, survives the
  design's bench; the encoder unit test catches it.
- The broken copy ``ring_request_toggle_kept_alone`` is not caught by the
  locked bench (run 21).
- The bench takes 70 s (run 24) to 102 s (run 25) of Verilator time, over
  the advised 40 s.
- The router's timer reads 20 ps less setup slack than the sign-off at one
  blob-merger endpoint on the same parasitics (run 23); the cause was not
  known at the release (found after it, section 6).

5.6 Building and sign-off
-------------------------

Release 2.0 is checked out by its commit.

::

   git checkout 765d798 && make signoff
   make release

At that commit ``make signoff`` rebuilds the 40-column layout from the
frozen RTL and scripts at seven threads, extracts it at each corner, builds
the hand-off views and runs ``signoff run signoff/alnasl_dse.toml``; the
whole run took 4 hours 19 minutes from an empty build on eleven cores in
run 24. ``make signoff_record`` also renews runs/signoff.csv, and ``make
release`` runs the same configuration with ``--release`` on that build.

6. Main after release 2.0
=========================

Main mends four defects of the release 2.0 RTL that were seen at the
ports, with a test of each in the bench, lays the mended RTL out in the
outline of release 2.0 and runs the reset trials with ``ring_clk`` at its
specified 10 ns. The commits of record are 548157c (the four mends),
7d7b251 (the 72-entry pixel queue and its layout), af86dc5 (the comb packet
bound of the bench, which the whole sign-off of run 32 judges) and the reset
trials, tests, records and documents after them. Run 32, a whole ``make
signoff_record`` of a clean clone of af86dc5, ended in ``SIGNOFF PASS
alnasl_dse: 30 passed; not applicable: frozen, antenna, levels, record``
(faults 10 of 10), and the function checks passed on e1ba956 with the
read-back reset trials. No release run of main was made.

.. table:: Defects of release 2.0 mended on main

   ===========================  =============================================  =====================  ======
   Defect                       Mend                                           Bench run              Run
   ===========================  =============================================  =====================  ======
   line period above 4 L at     pixel queue of 72 one-byte entries, with the   ``line_rate``          28, 30
   seam overlaps from 122       line start kept once
   two rising edges of          one restart toggle per unit, flipped only      ``enable_restart``     28
   ``ENABLE`` cancel            where the unit has taken the one before
   ring access hit by a core    the core reset sets the response error         ``ring_answers``       29
   reset answered ok with 0
   ``FAB_DISCARDS`` counts a    counted eight core cycles into the reset,      ``fab_discards``       29
   delivered descriptor         from the pointers that the reset keeps
   ===========================  =============================================  =====================  ======

Each of the four bench runs fails on the RTL of release 2.0 and passes on
the mended RTL. The mends cost 850 cells (53,880 against 53,030) and
154.4 um2 after synthesis, and the routed layout fills 54.88% of the frozen
core against 54.59% (run 30). The reset trials ``reset_sweep``,
``core_reset`` and ``reset_rules`` now run ``ring_clk`` at 10 ns (run 29),
and the core resets of ``reset_sweep`` and ``reset_rules`` hit a read and a
write of a flat-field and a weight word, which they read back after the
reset. Those two runs fail on the RTL of release 2.0, with reads answered
ok and 00000000, and pass on main (run 33). ``core_reset`` passes on both,
since no access is in flight when its reset starts, and so do the trials of
all four resets, in which the ring node is reset too. The interface specification and the
specification were corrected in six places where a reader had to guess.

- Run 26 (runs/26_joint_inputs.rst) finds the cause of the router's 20 ps:
  its timer times the inputs of a gate that carry one signal as switching
  together, the sign-off's one by one, and three gates on the path to
  ``u_blob_merger.state[4]`` are entered by such a net. Timed one by one the
  router reads 73.5 ps against the sign-off's 73.6 ps. Over the layout the
  cautious reading moves the worst setup only at func SS, to +53.5 ps, and
  no worst hold. ``make joint_inputs`` repeats it.
- Run 27 (runs/27_unit_tests.rst) brings the unit tests of the ring node,
  register bank, camera front, blob merger and descriptor output into CI
  (``make check-units``); no target had run them, and the register bank's
  test had not compiled since the 40-column RTL. The ring test now resets
  the core alone after an answered write and catches the change of
  ``ring_request_toggle_kept_alone``, which the bench still misses
  (``make check-units-fails``).
