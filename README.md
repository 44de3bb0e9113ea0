# Alnasl-DSE

Alnasl-DSE is the streaming defect segmenter of a four-camera web-inspection
processor. It corrects and stitches four line-scan camera streams into one
line of up to 8,000 pixels, scores every pixel with a fused INT8 network on
32 MAC columns, cleans the thresholded mask with a k-of-9 filter, merges the
mask line by line into blobs and sends one 128-bit AXI4-Stream descriptor for
each closed blob. It is one flat ASAP7 block, `alnasl_dse`, with a 1.0 GHz
core clock, about 45,000 standard cells after synthesis and 21 SRAM macros.
The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes are in [doc/integration.rst](doc/integration.rst).

![Routed block of release 1.1 with the ECO's delay buffers ringed, run 12](doc/images/alnasl_dse_eco.png)

## Status

**Release 1.1** is commit 213fbcf on main, the tree that its release run
judged. It is the routed 1.0 layout with one hold ECO of 237 delay buffers
([runs/12_hold_eco.rst](runs/12_hold_eco.rst)), views written from the ECO
layout with every arc on one convention, and new bench checks of the reset,
test-mode and idle-gate rules. It changes no function, so it carries no RTL
patch. The block is **signed off** in it: run 14
([runs/14_release_1_1_signoff.rst](runs/14_release_1_1_signoff.rst)), the
whole `make signoff_record` from a clean clone of commit 685623d (the same
design, constraints, flow and views) with an empty build folder, ended in
`SIGNOFF PASS alnasl_dse_eco: 31 passed; not applicable: antenna, levels,
record` after 108 minutes on 15 cores, and run 15
([runs/15_release_1_1.rst](runs/15_release_1_1.rst)), `make release` on
that build fast-forwarded to 213fbcf, ended in `SIGNOFF PASS alnasl_dse_eco:
32 passed; not applicable: antenna, levels` after 90 minutes, with the own
bench alone at 99.9% of lines, 98.9% of branches and 30 of 30 and 20 of 20
mutants, and every recorded figure of run 14 within its bound. Run 13, the
first whole run of the ECO layout, failed only in gate simulation, where
the new reset trials ran past its time limit, and they now run on the RTL
alone ([runs/13_eco_signoff_gatesim.rst](runs/13_eco_signoff_gatesim.rst)).
The figures below come from runs 12 to 16 as each row names, and
[signoff/pending](signoff/pending) is empty.

**After release 1.1**, main adds tests and evidence only; the design,
constraints, layout scripts, ECO and views are those of release 1.1 (run
16, [runs/16_bench_faults.rst](runs/16_bench_faults.rst)). `reset_rules`
also resets the ring under a request that the ring keeps sending and the
core in a packet taken with `desc_tready` high, `make check-bench-faults`
(in CI) holds 23 broken copies of the RTL to the bench checks that catch
them, and `make timing_evidence` compares the TT view too. The function
checks of the sign-off (`make signoff_function`: lock, design, bench,
coverage, mutants) passed on commits 228ce7c and 4d32663; no whole
sign-off or release run has been made on main after 213fbcf.

**Release 1.0** is commit 5cc81a1 on main. Its release run, run 11
([runs/11_release_1_0.rst](runs/11_release_1_0.rst), recorded in commit
88eaec5), judged commit 5d8d23a with the runs/signoff.csv that run 10 wrote,
which is the tree of 5cc81a1 less the run 10 record, and ended in `SIGNOFF
PASS alnasl_dse: 31 passed; not applicable: frozen, antenna, levels`.

Each release is built from its own commit:

    git checkout 5cc81a1 && make signoff      # release 1.0, the 1.0 layout
    git checkout 213fbcf && make signoff      # release 1.1, the ECO layout

In release 1.1, `make signoff_1_0` signs off the 1.0 layout with its own
configuration (signoff/alnasl_dse.toml), and `make signoff` the ECO layout
(signoff/alnasl_dse_eco.toml).

The RTL is frozen at commit f32297c and stands in the lock from release 1.1
on. Its synthesis gives 44,773 standard cells of 6,606.2 um2 and 21 SRAM
macros of 15,706.2 um2, and the die of 263.52 x 177.12 um (46,674.7 um2) is
bounded by a goal of the locked limits. A later change is an ECO on the
routed 1.0 database (specification, section 1.3).

Closed:

- The specification, interface specification (with test mode and its
  entry and exit sequence in section 8), integration notes written as a
  datasheet, and the review record, in which every finding of both plan
  reviews has its fix and its covering run
  ([doc/design_review.rst](doc/design_review.rst)).
- The bit-exact reference model and the bench cases that it generates.
- The full RTL at `MAC_COLUMNS` = 32 with twelve bench runs.
  `idle,gate_timing,test_mode_entry` reads `STATUS` in the cycle in which
  each idle gate closes and enters and leaves test mode with every clock
  running, `test_mode` runs every domain on `scan_clk`, and `reset_sweep`
  starts each reset alone in each cycle of a ring, camera FIFO and
  descriptor transfer. Two extra runs on the RTL hold every clock gate open
  and, in `reset_rules`, start each reset alone and all four together at
  50 ns in each cycle of a ring write, a camera FIFO word (from random
  pointer positions and the Gray wraps) and a descriptor leaving the queue
  (one entry, part full and full), release the four in nine orders and
  check an access in the first cycle after each reset. After release 1.1,
  `reset_rules` also resets the ring in each of the first cycles of a
  request that the ring keeps sending, and the core six times in a packet
  taken with `desc_tready` high, where the queue is mostly empty while the
  packet is open.
- `make check-bench-faults` (in CI, run 16): 23 broken copies of the RTL,
  each one line changed as a real reset, crossing or idle-gate fault would,
  end in a bench failure at the check that each is held to, and the three
  bench runs used pass on the intact RTL; 23 of the 34 reset and gate timing
  checks that it lists are seen failing, among them the read-back of the
  first ring access, the error answer during a core reset and, in the run
  `reset_rules_alone` without the sweep, the camera trials' line-end
  check.
  `make check-bench-faults-fails` sees the judge refuse a change without
  effect.
- Coverage 99.9% of lines and 98.9% of branches by the design's own bench
  alone (runs 14 and 15, and run 16 on main), with no exclusion. The mutant
  check catches 30 of 30 drawn mutants and 20 of 20 in control logic by the
  own bench alone (runs 14, 15 and 16), and 30 of 30 and 20 of 20 with seed 2 (build/so_mut_seed2,
  bench of commit feeab1e), where the idle hold survivor of release 1.0 is
  now caught.
- The hold ECO (run 12): +12.3 ps of hold at FF in both modes, against
  +3.6 ps on the 1.0 layout, with setup unchanged and every cell of the 1.0
  layout in place, in the ECO's own sign-off configuration and goals.
- The release run of release 1.1 (run 15) and the whole sign-off of run 14: bench, coverage, mutants, gatesim,
  equiv, rtl, crossings, frozen, slack, clocks, electrical, drc, lvs, ir,
  power, rebuilt and goals (the ECO's hold and setup targets and the die
  area) among their 31 and 32 checks, record (run 15), and faults (9 of 9 planted faults caught, four
  of them on the ECO layout's files).
- The project's own checks on the ECO layout: scan shift through all 16
  chains, four-state reset, utilization, insertion delay and skew,
  hold-buffer share, SLVT share (which also keeps flops and clock cells out
  of SLVT) and idle power (6.4% of full load) pass.
- The hand-off views (LEF, Liberty at SS, TT and FF, each from a session of
  its own, and the SDC with the schedule) come from the ECO layout and are
  held to it by the rebuilt check. Every Liberty arc carries the block's 5%
  derate and no clock uncertainty, and `make timing_evidence` holds the
  views within 1.0 ps of the flat timing at one port of each interface at
  SS and FF, and on main at TT too, where every arc lies within 0.5 ps
  (run 16, integration notes, section 7.1). Netlist and SPEF are rebuilt by
  `make views` and are not committed for their size.

Open:

- The views come from the router's extraction, and the sign-off's own
  extractor finds about 8% less net capacitance. The ring input's setup
  arc therefore stands 10.4 ps above the sign-off's flat figure at SS, and
  the arcs that bound hold at the chip are up to 5.4 ps optimistic at SS
  against it (integration notes, section 7.1).
- The new worst hold endpoint of the ECO layout (+12.3 ps, a flat-field
  table's address) got no buffer, because the router's extraction read it
  over the ECO's 16 ps margin.
- The reset trials of `reset_rules` run on the RTL only, since on the
  routed netlist they ran past the gate simulation's 20 minute limit (run
  13), and at a release only the twelve runs of the design's own bench
  count for coverage and mutants.
- The camera reset trials compare the line-end words of each trial, not
  every pixel word, and a full descriptor queue accepts an abort count of 7
  or 8. Of the 34 reset and gate timing checks that `make
  check-bench-faults` lists, 11 are not yet seen failing on a broken copy,
  among them the camera trials' step check, the ring trials'
  acknowledged-write checks and the descriptor trials' check that the beat
  on the port is taken in the first cycle (run 16 names each). Accesses during a core reset are tried only
  with the ring at 1 ns. Shift is not simulated on the RTL.
- The latest `core_clk` macro clock pin arrives at 342.7 ps against the
  350 ps insertion budget (368.9 ps late, with the 5% derate).
- No skew schedule is in force, because no named path needs one, so the
  code that applies an offset has never run.
- Synthesis adds no leaf clock gates, because the equivalence checker could
  not prove a netlist with them. The 17 leaf gates of the RTL on the
  ungated branches bring idle power within the target.
- The bench's twelve runs take 92 to 112 s of Verilator time (run 16 and
  run 14), over the 40 s that keeps gatesim and mutants quick.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of commit
0c08fda with 13 of 13 steps in 25.1 minutes on 15 cores (and on 8b301d9
in 21.0 minutes), after the release run of run 15. Later commits change
the README only.

## Targets and results

The targets of the specification are listed against the measured results
below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 40,000 core cycles a line | 40,000 (`FIGURE line_cycles`) | run 14, sign-off bench |
| Setup at SS, 5% OCV | slack at least 0; ECO goal +90 ps (func), +3.5 ns (shift) | +101.6 ps (func), +3.835 ns (shift) | run 12, sign-off slack |
| Hold at SS, TT and FF | slack at least 0; ECO goal +10 ps at SS and FF | +12.3 ps (worst, FF, both modes), +41.7 ps (SS) | run 12, sign-off slack |
| core_clk insertion at SS | at most 350 ps | 342.7 ps (latest macro pin), 298.5 ps mean | run 13 clone, `make check-clock-tree` |
| Skew among unscheduled flops | at most 80 ps | 38.9 ps (own check) | run 13 clone, `make check-clock-tree` |
| Scheduled offsets | within 60 ps, met within 15 ps | none planned, named paths at least 44 ps | run 12, `make timing_evidence` |
| Hold buffers | under 10% of cell area | 4.14% at SS and FF | run 12, `make check-hold-buffers` |
| Idle power | at most 15% of full load | 6.5% (1.261 of 19.520 mW) | run 13 clone, `make check-idle-power` |
| SLVT share | at most 25% of cells | 3.53%, no flop or clock cell | run 12, `make check-slvt` |
| Utilization, outline | 54%, 3:2 | 53.70%, 259.20 x 172.80 um | run 12, `make check-utilization` |
| ECO cells of the 1.0 layout | none moved or removed | 237 added, 0 moved, 0 removed | run 12, sign-off frozen |
| Die area | at most 46,675 um2 | 46,674.7 um2 | run 14, sign-off goals |
| Routing layers | signals M1 to M7, M8 and M9 power | held | run 14, sign-off routing |
| Static IR drop | at most 3% per rail | 2.63% (18.4 mV) | run 14, sign-off ir |
| Power on the workload | none set | 55.7 mW (estimate) | run 14, sign-off power |
| Cells | planned 50,000, ceiling 100,000 | 44,773 after synthesis | run 14, sign-off size |
| DRC, LVS | no marker beyond a stock block's | pass | run 14, sign-off drc and lvs |

SRAM timing and power rest on the kit's typical-only SRAM views, so figures
through the SRAMs are estimates.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command on the function checks (lock, design, bench,
coverage, mutants), the reference model's unit checks, synthesis, the layout
through placement with its constraint, macro and supply checks, the early
sign-off on the placed DEF, the floorplan and scan check with its fault case,
the equivalence of the placed netlist with the RTL, the four-state reset and
scan shift checks, and the broken RTL copies of `make check-bench-faults`
with the judge's own failing case. `make` builds the
1.0 layout to GDS unchanged from the frozen RTL and scripts, and `make eco`
runs the hold ECO on its database. `make signoff` rebuilds both, builds the
hand-off views from the ECO layout and runs the whole sign-off of release
1.1 (about 100 minutes from an empty build in run 13), `make signoff_record`
also renews runs/signoff.csv, `make release` applies the release bars to
that build, `make signoff_1_0` signs off the 1.0 layout, `make checks` runs
the project's own checks, and `make timing_evidence` writes the path, clock
and view tables. `python3 model/make_cases.py` regenerates the bench cases
in tests/cases/ from the reference model.

The project needs the installed `signoff` command, which is its sign-off,
and the team's synthesis, layout, simulation and equivalence tools, whose
versions and steps are listed in [tools/README.rst](tools/README.rst). The
OpenROAD flow scripts' ASAP7 platform in `$FLOW_HOME` supplies the kit's
libraries, LEF and GDS. The block is flat, so no flat-timing script across a
hierarchy is needed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | simulation models of the six SRAM macro types |
| tb/ | top-level testbench and unit testbenches |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated bench cases and bad inputs of the project's checks |
| constraints/ | SDC of the functional and shift modes |
| flow/ | layout stages in Tcl and Python, settings by stage |
| tools/ | tool commands, synthesis script, equivalence job |
| checks/ | the project's own sign-off scripts |
| signoff/ | sign-off configurations of the 1.0 layout and the ECO, locked limits, open items |
| doc/ | specification, interface, integration notes, review record |
| runs/ | run table and records of the runs that decided something |
