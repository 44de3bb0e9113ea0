.. ==========================================================================
.. 10_closure_signoff.rst   Closure of the frozen RTL and whole sign-off
.. ==========================================================================

=============================================
Run 10: Closure and Whole Sign-off
=============================================

1. Purpose
==========

Run 09 signed off every layout check of the RTL frozen at e82d9cf, but left
open the all-SLVT planted fault, a mutant survivor of the default draw and
two of a seed-2 draw on older RTL, and gave no timing paths. No bench run
used test mode, and the resets were tried at one random point each. This
run adds the missing tests, fixes the fault that they found, and ends with
one whole ``make signoff_record`` from a clean clone of commit 5d8d23a with
an empty build folder, pinned to cores 6 to 14.

2. Changes and their reasons
============================

The locked limits now hold the outline goal (die area at most 46,675 um2),
so the sign-off configuration no longer repeats it.

An all-SLVT layout raised idle power only to 9.4% of full load, under the
15% limit, so it was no bad input for the idle-power check. It breaks the
25% SLVT share of the cells, so its planted fault now runs ``make
check-slvt``. That check also fails where a flop, clock gate, clock buffer
or test clock mux is SLVT, which the architecture keeps LVT or RVT. A new
planted fault moves only those cells to SLVT (24.98% of the cells, under
the share), and only that rule catches it. Root clock gates tied open stay
the idle-power check's failing input.

The ``ring_reset`` run became ``reset_sweep``. It keeps its 122 trials of
core and ring resets across a ring write, and adds px and core resets
started in each of 32 core cycles from the write of a camera FIFO word, and
fab resets in each of 10 core cycles after a descriptor leaves a full queue.
On the RTL of e82d9cf it failed as follows.

::

   ERROR 572339.210 ns: fab reset 0 core cycles after a descriptor FIFO read:
   FAB_DISCARDS rose by 7, but 8 queued descriptors were lost

The registered ready of the descriptor queue is still high in the cycle in
which a fab reset reaches the core side, so the merger can hand over one
descriptor that the pointer reset then drops, and the discard count took
the level before that write. The count now takes the level after it
(f32297c, one line in the descriptor output). This is the frozen RTL now,
with 44,773 standard cells of 6,606.2 um2 after synthesis.

A new run ``test_mode`` holds ``test_mode`` high and ``scan_en`` low from
time 0, with ``scan_clk`` at 10 ns and the four functional clock ports held
high. It makes a ring write and read back, loads the tables, sends three
camera lines and a flush, and compares the descriptors with the reference
model. A copy of the RTL whose clock mux always passes the functional clock
fails it (``RING_STATUS read was not answered``). The test-mode behaviour
is specified first in the interface specification, section 8. To stay at
twelve runs, the seams and recipe cases share one run.

The blobs case gained a comb line whose roots pass through a pending union,
and the blobs run times that packet. With the parent write buffer's full
flag inverted every root comes from the parent table, and the packet leaves
193 core cycles later (45,068 against 44,874 cycles), so the run fails. The
limit of 44,971 cycles lies halfway between the two and is not a figure of
the specification.

3. Mutants
==========

The draws of the sign-off command on the frozen RTL are listed below.

.. table:: Mutant draws

   ==========  =============  ==============  ==============================  ================================
   Draw        All            Control         Survivors                       Folder
   ==========  =============  ==============  ==============================  ================================
   default     30 of 30       20 of 20        none                            build/signoff_full (this run)
   seed 2      29 of 30       20 of 20        idle_hold.sv line 24            build/so_mut_seed2_final
   ==========  =============  ==============  ==============================  ================================

The seed-2 survivor (bit 1 of the front idle hold's count inverted) closes
the front gate two cycles early. A miter of the module shows the
difference, and at the ports it can show only in the gate bit of
``STATUS`` or the timing of an access in those two cycles, where no run
places one. The core clock mux with its functional select stuck at 1
survived seed 2 until the test-mode run held the functional clock ports
high. The review record, section 4, lists the survivor with its argument.

4. Timing evidence
==================

``make timing_evidence`` ran on the layout and parasitics of this run. It
reads the sign-off command's own reports and repeats each corner in a
session of its own. The five worst endpoints of the sign-off are listed
below. Every one of them is dominated by the launching flop's clock to
output.

.. table:: Worst endpoints, mode func (ps)

   ======  =====  ====================================================  =====
   Corner  Check  Endpoint                                              Slack
   ======  =====  ====================================================  =====
   SS      setup  u_encoder.g_tree[0].u_tree.half_sums[1][17]/D         101.6
   SS      setup  u_encoder.g_tree[2].u_tree.half_sums[0][17]/D         102.5
   SS      setup  u_encoder.g_tree[2].u_tree.half_sums[0][18]/D         111.4
   SS      setup  u_blob_merger.height[15]/D                            111.8
   SS      setup  u_encoder.g_tree[2].u_tree.half_sums[1][17]/D         112.2
   FF      hold   u_ffc.u_table_0.u_macro/wd_in[3]                      3.6
   FF      hold   u_ffc.u_table_1.u_macro/wd_in[17]                     6.4
   FF      hold   u_cam_fifo_2.u_ram.u_macro/wdata_in[44]               13.3
   FF      hold   u_cam_rx_1.line_tag[0]/SI                             14.7
   FF      hold   u_desc_out.desc_tdata[70]/SI                          15.6
   SS      hold   u_encoder.g_tree[2].u_requantizer.shifted[0]/SI       41.5
   SS      hold   u_stitcher.queue_read_pointer[2]/SI                   41.6
   SS      hold   u_blob_merger.state[0]/SI                             41.7
   SS      hold   u_blob_merger.u_record_merge.a_start_distance[1]/SI   44.2
   SS      hold   u_blob_merger.used[204]/SI                            45.3
   ======  =====  ====================================================  =====

The two worst hold endpoints at FF are flat-field table write data from
the table staging lanes, whose macro clock pins arrive about 22 ps after the
flops of their branch. The specification's named paths are listed below.

.. table:: Named paths, mode func (ps)

   =================================  =========  ========  =========  ========
   Path                               SS setup   SS hold   FF setup   FF hold
   =================================  =========  ========  =========  ========
   parent table read to blob table    333.3      269.1     512.1      203.5
   parent table read to any register  171.9      266.3     461.6      203.5
   weight table read                  635.0      192.6     679.8      180.6
   weight word to the MAC columns     160.8      112.1     553.6      44.0
   row buffer bank read               389.6      266.0     553.5      231.3
   window registers to MAC columns    388.0      130.1     704.0      51.6
   =================================  =========  ========  =========  ========

No named path has less than 44 ps of slack, so no clock offset is planned.
Every SRAM clock pin but the weight table's at FF arrives after the mean of
the flops on its branch, by 2.0 to 44.7 ps at SS and up to 35.9 ps at FF
(the row buffer banks the most). The integration notes list the arrivals.

5. Results
==========

The figures before and after are listed below. Timing, clock and drop
figures are the sign-off command's, from the whole run of this record.

.. table:: Runs 09 and 10

   ==============================  ==============  ==============
   Figure                          Run 09          Run 10
   ==============================  ==============  ==============
   standard cells after synthesis  44,796          44,773
   worst setup, func, SS           +111.0 ps       +101.6 ps
   worst setup, shift, SS          +3.815 ns       +3.836 ns
   worst hold, any mode, FF        +5.8 ps         +3.6 ps
   worst hold, func, SS            +38.4 ps        +41.5 ps
   clock latency (sign-off)        324.3 ps        338.4 ps
   clock skew (sign-off)           36.3 ps         46.5 ps
   core_clk insertion, own check   313.9 ps        339.8 ps
   static drop, worst rail         2.63%           2.63%
   router violations               0               0
   power on the workload           55.5 mW         55.7 mW
   idle power of full load         6.5%            6.4%
   utilization                     53.81%          53.66%
   hold-buffer share, SS and FF    4.66%           3.94%
   SLVT share of cells             2.68%           3.55%
   lines and branches covered      99.9%, 99.2%    99.9%, 99.3%
   mutants, default draw           29/30, 20/20    30/30, 20/20
   bench runs, Verilator time      44 s            72 s
   ==============================  ==============  ==============

The layout moved with the one-line RTL fix although the flow did not
change. The core_clk tree came out about 25 ps longer (the latest macro
clock pin at 342.6 ps at SS in the timing evidence), which leaves 10 ps of
the 350 ps insertion budget, and hold at FF lost 2.2 ps. The bench's
Verilator time was read on a loaded machine (other runs shared the cores),
and the new and changed runs added about 4 s of it when measured alone.

The whole run took 111 minutes from an empty build folder on nine cores,
build included, and ended as follows.

::

   PASS  faults       9 of 9 items passed, 2332 s
   SIGNOFF PASS alnasl_dse: 30 passed; not applicable: frozen, antenna, levels, record

Every check passed, and runs/signoff.csv holds the figures that this run
wrote. The signed-off commit is 5921c95, and the clean build reproduced the
DEF and netlist of the working build byte for byte. The project's own
checks, which the faults check ran on the clean copy, passed: scan shift
through all 16 chains, the four-state reset, utilization, insertion and
skew, hold buffers, SLVT share and idle power. The release run is recorded
in run 11.

6. Not done
===========

- Core resets are not swept across the descriptor transfer. Each core trial
  clears the merger, and refilling a full queue takes about two case lines,
  so ten offsets would add about 6 s to the run. The ``core_reset`` run
  covers one core reset with a beat on the port.
- The camera trials start from FIFO pointer 0 only, and compare word
  contents only in the whole case after the sweep. The descriptor trials
  start from a full queue only.
- Shift is not simulated on the RTL, and no run changes ``test_mode`` while
  clocks run, so the entry sequence of the interface specification,
  section 8.3, is untested.
- The views' clock-to-output arcs carry no OCV derate (integration notes,
  section 7.1), and the ring input's setup arc is 10.5 ps larger at SS than
  the flat figure less the uncertainty, for a cause not yet found.
- Hold at FF is +3.6 ps. The chip's flat timing may read a few ps less
  inside the block than the block alone does.
