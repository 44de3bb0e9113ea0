.. ==========================================================================
.. 18_first_signoff_2_0.rst   First whole sign-off of the 40-column layout
.. ==========================================================================

=====================================================
Run 18: First Whole Sign-off of the 40-Column Layout
=====================================================

1. Purpose
==========

The first whole ``make signoff_record`` of the 40-column grade, from a clean
clone of commit a07514f (RTL frozen at 91ad199, layout C of run 17) with an
empty build folder and an empty HOME, on cores 0 to 11. It built the layout
from the RTL at seven threads, wrote the views, and ran
signoff/alnasl_dse.toml in both modes, which renewed runs/signoff.csv. The
clean build's DEF, netlist and views equalled those of the working build
byte for byte.

2. Result
=========

The run took 132 minutes, while a continuous-integration pass and the
project's own checks shared the machine for part of it, and ended as follows.

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  crossings    11 of 11 items passed, 162 s
   PASS  electrical   13 of 13 items passed, 249 s
   PASS  parasitics   3 of 3 items passed, 253 s
   PASS  corners      11 of 11 items passed, 260 s
   PASS  slack        45 of 45 items passed, 262 s
   PASS  lvs          7 of 7 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 360 s
   PASS  constrained  19 of 19 items passed, 933 s
   PASS  exceptions   3 of 3 items passed, 933 s
   PASS  clocks       16 of 16 items passed, 933 s
   PASS  sdc          24 of 24 items passed, 934 s
   PASS  bench        19 of 19 items passed, 1117 s
   PASS  rtl          6 of 6 items passed, 1731 s
   PASS  power        6 of 6 items passed, 1832 s
   PASS  routing      6 of 6 items passed, 2049 s
   PASS  coverage     3 of 3 items passed, 2176 s
   PASS  macros       27 of 27 items passed, 2686 s
   PASS  ir           2 of 2 items passed, 2709 s
   PASS  drc          3 of 3 items passed, 2931 s
   PASS  mutants      2 of 2 items passed, 3549 s
   PASS  gatesim      24 of 24 items passed, 3657 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   ERROR faults       8 of 9 items passed, 4231 s
   error root_gates_open: bash had not finished after 60 minutes (patience = 3 triples every time-out); see ...
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL alnasl_dse (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

.. table:: Figures of run 18

   ==================================  ==================
   Figure                              Value
   ==================================  ==================
   ``line_cycles`` (workload)          32,000
   setup, func, SS                     +65.2 ps
   setup, shift, SS                    +3.777 ns
   hold, func, FF and SS               +10.6 ps, +43.6 ps
   hold, worst (shift, FF)             +6.2 ps
   clock skew                          23.9 ps
   power on the workload, TT           54.3 mW (estimate)
   static IR drop                      2.52% (17.7 mV)
   cells after synthesis               53,030
   placed instances                    63,421
   standard-cell area                  9,759.8 um2
   utilization                         54.59%
   die area                            48,988.8 um2
   wire length                         467,120 um
   coverage, lines and branches        99.9%, 98.9% (own bench)
   mutants caught, all and control     30 of 30, 19 of 20
   ==================================  ==================

The figures of the gate-level power and IR analysis rest on the SRAMs'
typical views and the power that the configuration gives each macro, so
they are estimates.

3. Worst paths
==============

The worst path of each clock group at each mode and corner, from the
sign-off's timing reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), is listed below. "path delay" is the group of the ring
crossing's data, held to a maximum delay of one core period.

::

   func  SS setup core_clk         65.2 ps  u_encoder.g_tree[1].u_tree.half_sums[0][0]$_DFF_P_ -> u_encoder.g_tree[1].u_tree.sum[18]$_DFF_P_
   func  SS setup path delay      161.8 ps  u_ring_node.packet_address[4]$_DFFE_PP_ -> u_reg_bank.g_lane[2].lane_value[25]$_DFFE_PP_
   func  SS setup fab_clk         278.9 ps  u_desc_out.desc_tdata[89]$_DFFE_PP_ -> desc_tdata[89]
   func  SS hold  core_clk         43.6 ps  u_blob_merger.state[0]$_SDFFE_PP0P_ -> u_blob_merger.u_record_merge.area_sum[7]$_DFF_P_
   func  SS hold  px_clk           49.9 ps  u_cam_rx_3.port_data[9]$_DFFE_PP_ -> u_cam_fifo_3.write_gray[4]$_SDFFE_PP0P_
   func  SS hold  fab_clk          51.8 ps  u_desc_out.desc_tdata[102]$_DFFE_PP_ -> u_desc_out.abort_count[3]$_SDFFE_PP0P_
   func  TT setup core_clk        359.4 ps  u_blob_merger.u_parent.u_macro -> u_blob_merger.state[1]$_SDFFE_PP0P_
   func  TT setup fab_clk         387.1 ps  u_desc_out.desc_tdata[89]$_DFFE_PP_ -> desc_tdata[89]
   func  TT setup path delay      424.3 ps  u_ring_node.packet_address[4]$_DFFE_PP_ -> u_reg_bank.g_lane[2].lane_value[25]$_DFFE_PP_
   func  TT hold  core_clk         24.0 ps  u_encoder.column_weights[2][2][5]$_DFF_P_ -> u_encoder.g_tree[4].u_requantizer.shifted_bias[7]$_DFF_P_
   func  TT hold  px_clk           27.8 ps  u_cam_rx_3.port_data[9]$_DFFE_PP_ -> u_cam_fifo_3.write_gray[4]$_SDFFE_PP0P_
   func  TT hold  fab_clk          29.0 ps  u_desc_out.desc_tdata[102]$_DFFE_PP_ -> u_desc_out.abort_count[3]$_SDFFE_PP0P_
   func  FF setup fab_clk         440.1 ps  desc_tready -> u_desc_out.desc_tdata[7]$_DFFE_PP_
   func  FF setup core_clk        456.9 ps  u_blob_merger.u_parent.u_macro -> u_blob_merger.state[1]$_SDFFE_PP0P_
   func  FF setup path delay      568.6 ps  u_ring_node.packet_address[4]$_DFFE_PP_ -> u_reg_bank.g_lane[2].lane_value[25]$_DFFE_PP_
   func  FF hold  core_clk         10.6 ps  u_encoder.column_weights[2][2][5]$_DFF_P_ -> u_encoder.g_tree[4].u_requantizer.shifted_bias[7]$_DFF_P_
   func  FF hold  px_clk           13.7 ps  u_cam_rx_3.port_data[9]$_DFFE_PP_ -> u_cam_fifo_3.write_gray[4]$_SDFFE_PP0P_
   func  FF hold  fab_clk          14.5 ps  u_desc_out.desc_tdata[102]$_DFFE_PP_ -> u_desc_out.abort_count[3]$_SDFFE_PP0P_
   shift SS setup scan_clk       3776.6 ps  ring_in_valid -> u_ring_node.ring_out_data[7]$_SDFF_PP0_
   shift SS setup asynchronous   4210.5 ps  core_rst_n -> u_clock_reset.u_sync_px_core.stage1$_DFF_PN0_
   shift SS hold  scan_clk         18.1 ps  scan_in[0] -> u_clock_reset.u_sync_px_core.pipe[0]$_DFF_P_
   shift SS hold  asynchronous     37.8 ps  ring_rst_n -> u_clock_reset.u_sync_ring.stage1$_DFF_PN0_
   shift TT setup scan_clk       4075.9 ps  ring_in_valid -> u_ring_node.ring_out_data[7]$_SDFF_PP0_
   shift TT setup asynchronous   4361.6 ps  core_rst_n -> u_clock_reset.u_sync_px_core.stage1$_DFF_PN0_
   shift TT hold  scan_clk          9.7 ps  scan_in[0] -> u_clock_reset.u_sync_px_core.pipe[0]$_DFF_P_
   shift TT hold  asynchronous     17.7 ps  ring_rst_n -> u_clock_reset.u_sync_ring.stage1$_DFF_PN0_
   shift FF setup scan_clk       4244.4 ps  ring_in_valid -> u_ring_node.ring_out_data[7]$_SDFF_PP0_
   shift FF setup asynchronous   4447.9 ps  core_rst_n -> u_clock_reset.u_sync_core_fab.stage2$_DFF_PN0_
   shift FF hold  scan_clk          6.2 ps  scan_in[0] -> u_clock_reset.u_sync_px_core.pipe[0]$_DFF_P_
   shift FF hold  asynchronous      9.6 ps  ring_rst_n -> u_clock_reset.u_sync_ring.stage1$_DFF_PN0_

The setup margin of the functional mode at SS, +65.2 ps, lies in the third
stage of an encoder adder tree. No SRAM read path is among the 25 worst
setup paths at SS. The worst hold endpoints are a scan input port into a
synchronizer's plain stage in shift mode at FF (+6.2 ps) and a column weight
register into a requantizer in the functional mode at FF (+10.6 ps); the
router's hold repair left every endpoint above zero, and the hold ECO stage
was not needed.

4. Own checks
=============

``make checks`` on the working build of the same layout, on three cores
(11 minutes), passed every check.

::

   scan_shift: PASS 16 chains, 1242 shifts
   reset_x: PASS no control output unknown from 50.000 to 6300.000 ns
   utilization: PASS 54.59% in a 1.500 outline
   clock_tree: core_clk 12814 flops  21 SRAM pins  insertion  327.6 ps (late  351.5 ps)  skew  29.5 ps  mean  289.0 ps
   clock_tree: PASS insertion, skew and schedule within their limits
   hold_buffers: PASS 5.10% under 10%
   slvt_share: PASS SLVT is 2.78% of the cells
   slvt_share: PASS no flop or clock cell in SLVT
   idle_power: idle     standard cells    1.334 mW, SRAMs    4.107 mW
   idle_power: workload standard cells   24.634 mW, SRAMs   50.034 mW
   idle_power: PASS idle standard-cell power is 5.4% of full load

The idle-power figures are the check's own, at TT on the router's
parasitics, from runs of the bench's idle and workload cases on the routed
netlist.

5. Layout
=========

The layout picture (doc/images/alnasl_dse_routed.png) and the global-route
congestion map (doc/images/alnasl_dse_congestion.png) are those of this
layout. Global routing left 4 gcell edges over their adjusted capacity, each
with free tracks, and detailed routing ended with no violation. The map's
densest gcells lie in the channels between the flat-field tables, where the
correction datapath runs, and west of the weight macro, where the MAC array
sits.

6. Misses and open items
========================

The one miss is the faults check: the planted fault root_gates_open ties
the enables of the three root clock gates high in the routed netlist, and
``make check-idle-power`` on it runs the bench's idle and workload cases on
that netlist for activity. On one thread each, with every pipeline branch
clocked through the ring's table loading, the two runs had not reached the
end of their windows when the sign-off's hour ran out, so the check had no
verdict, which counts as a failure. The other eight planted faults were
caught. The activity runs then took the pinned thread count (commit 29e687d), and
run 19, the faults check alone on the same build (``signoff run
signoff/alnasl_dse.toml --only faults``, seven threads, 71 minutes), ended
the same way:

::

   ERROR faults       8 of 9 items passed, 4261 s
           error root_gates_open: bash had not finished after 60 minutes (patience = 3 triples every time-out); see ...

The simulator kept about one core busy at seven threads, so the thread
count does not shorten the run. The check itself works on the intact
layout (5.4%, section 4) and caught the same fault on the 32-column layout
of release 1.1, whose smaller netlist finished within the hour. A remedy
that keeps the fault, such as a shorter table load before the workload
window in the activity runs, is not made. The miss stands in
signoff/pending.

- Mutant 91 (the reset of the encoder's copy pipeline ``load_pending``
  lost) survives the bench, because a core reset leaves ``ENABLE`` low and
  every later enable or recipe write copies the whole recipe before a pixel
  is scored, so no port shows it. The encoder unit test now catches it
  (commit 7d5caf9, a core reset at each edge of a copy), which the sign-off
  command does not count.
- The run queue keeps 32 entries (specification 8.1, finding D5).
- The bench's runs took 91 s, over the 40 s that the sign-off command
  advises.
- No release run was made; the release bars count only the design's own
  bench, which reaches 96.7% and 95.0% of the mutants and 99.9% and 98.9% of
  lines and branches, and leaves the new cases and the comb timing run out.
