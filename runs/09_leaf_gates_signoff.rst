.. ==========================================================================
.. 09_leaf_gates_signoff.rst   Leaf gates, gates-open fix and whole sign-off
.. ==========================================================================

=================================================
Run 09: Leaf Gates, Gates-Open Fix and Sign-off
=================================================

1. Purpose
==========

Run 08 missed the idle-power target (16.1% of full load against 15%), and a
probe had found that holding a root clock gate open broke the function on
the RTL. This run made the RTL changes that both findings called for,
froze the RTL at e82d9cf, rebuilt the layout from it with the flow of
commit 5bb2583, and ran the whole sign-off with ``make signoff_record``.

2. RTL changes and their reasons
================================

The idle-power report of run 08 (per-instance power at TT on the idle run)
put 1.25 mW in the 1,032 descriptor FIFO entries, 0.31 mW in the 256 table
staging flops and 0.13 mW in the descriptor data register, all on ungated
branches, out of 3.54 mW of idle standard-cell power. Each of the eight FIFO
entries, each of the eight staging lanes and the data register now has a
leaf clock gate in the RTL, opened by a write to it (b299186).

The probe result was reproduced by tying each root gate's enable high in a
copy of the RTL. With the encode gate open the workload stalled
(``cam1_ready stayed low for 25000 px_clk cycles``), and with the blob gate
open descriptor beats came twice. The row buffer and the blob merger took an
entry on an edge where their gate enable was still low, while the sender,
whose ready is masked with that enable, kept it. The valid toward each
receiver is now masked with the same enable (fedd628).

A bench run with every clock gate held open (``+gates_open=1``, which raises
``scan_en`` with ``test_mode`` low) then showed that the new leaf-gated
registers also relied on their gate, since the blobs run received no
descriptor. They now keep their write enable as well (e82d9cf). The
gates-open runs of blobs and flush stand in an extra bench of the RTL alone,
because in a netlist after scan ``scan_en`` also selects the chains. All
twelve runs were also run once with the gates held open on the simulator,
and all passed.

3. Results
==========

The figures before and after are given below. Timing, clock and drop
figures are the sign-off command's, from the whole run in
build/signoff_full.

.. table:: Runs 08 and 09

   ==============================  ==============  ==============
   Figure                          Run 08          Run 09
   ==============================  ==============  ==============
   standard cells after synthesis  44,633          44,796
   idle power of full load         16.1%           6.5%
   worst setup, func, SS           +67.7 ps        +111.0 ps
   worst hold, any mode, FF        +3.8 ps         +5.8 ps
   mean core_clk arrival, SS       284.9 ps        282.5 ps
   clock latency (sign-off)        318.8 ps        324.3 ps
   clock skew (sign-off)           46.2 ps         36.3 ps
   static drop, worst rail         2.68%           2.63%
   router violations               0               0
   power on the workload           57.9 mW         55.5 mW
   utilization (sign-off)          53.76%          53.81%
   hold-buffer share, SS and FF    4.90%           4.66%
   SLVT share of cells             2.60%           2.68%
   ==============================  ==============  ==============

The whole run took 68 minutes on 15 cores and ended as follows.

::

   OPEN  faults       7 of 8 items passed, 1994 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row alnasl_dse:record: remove the row
   SIGNOFF FAIL alnasl_dse (not signed off): 29 passed; failed: record; open: faults;
   not applicable: frozen, antenna, levels

Every other check passed, among them bench, coverage (99.9% of lines and
99.2% of branches), mutants (29 of 30 and 20 of 20), gatesim, equiv, rtl,
crossings, slack, clocks, drc, lvs, ir, power, rebuilt and goals. The
record check failed only because its pending row had nothing left to
cover, since this run wrote runs/signoff.csv. That row is now removed, and
no whole run has been made since, so the verdict of a whole run with the
current pending list has not been seen. A partial run of slack and record
then passed record, with 4 of 4 items within their bounds of
runs/signoff.csv (build/signoff_record_check). The faults check caught seven of
its eight planted faults. The all-SLVT layout, which stays in as a planted
fault, raised idle power only to 9.4% on the layout of b299186 and is not
caught; root gates tied open raised it to 83.7% in a separate run of the
idle-power check and were caught.

The project's checks on this layout passed: scan shift through all 16
chains, the four-state reset, utilization (53.81% in a 1.500 outline),
core_clk insertion 313.9 ps (latest flop 337.9 ps) with 34.0 ps of skew and
no scheduled offset, hold buffers at 4.66% and SLVT at 2.68% of the cells,
and idle power at 6.5% of full load (1.25 mW against 19.28 mW).
