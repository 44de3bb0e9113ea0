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

![Routed block, run 10](doc/images/alnasl_dse_routed.png)

## Status

**Release 1.0** is commit 5cc81a1 on main, checked out with `git checkout
5cc81a1`. Its release run, run 11 (`make release` on the clean build of run
10, [runs/11_release_1_0.rst](runs/11_release_1_0.rst), recorded in commit
88eaec5), judged commit 5d8d23a with the runs/signoff.csv that run 10
wrote, which is the tree of 5cc81a1 less the run 10 record, and ended in
`SIGNOFF PASS alnasl_dse: 31 passed; not applicable: frozen, antenna,
levels`, with the design's own bench alone at 99.9% of lines, 98.9% of
branches and 30 of 30 mutants. The targets table below is that of run 10,
whose figures the release run's record check held.

The block is **signed off**: run 10, a whole `make signoff_record` from a
clean clone of commit 5921c95 with an empty build folder, ended in
`SIGNOFF PASS alnasl_dse: 30 passed; not applicable: frozen, antenna,
levels, record`. The figures below come from run 10 unless a row names
another run. Run records are in runs/ ([runs/10_closure_signoff.rst](runs/10_closure_signoff.rst)),
the sign-off figures in [runs/signoff.csv](runs/signoff.csv), and
[signoff/pending](signoff/pending) is empty.

The RTL is frozen at commit f32297c, the one-line fix of the descriptor
discard count that the reset sweep found after the first freeze at e82d9cf.
Its synthesis gives 44,773 standard cells of 6,606.2 um2 and 21 SRAM macros
of 15,706.2 um2, and the die of 263.52 x 177.12 um (46,674.7 um2) is
bounded by a goal of the locked sign-off limits. Later RTL changes need a
reason from a report, a review or a failing test (specification, section
1.2 RTL freeze).

Closed:

- The specification, interface specification (with test mode in section
  8), integration notes written as a datasheet, and the review record, in
  which every finding of both plan reviews has its fix and its covering run
  ([doc/design_review.rst](doc/design_review.rst)).
- The bit-exact reference model and the bench cases that it generates.
- The full RTL at `MAC_COLUMNS` = 32 with twelve bench runs, among them
  `reset_sweep` (each reset alone at 50 ns, started in each cycle of a ring,
  camera FIFO and descriptor transfer), `test_mode` (every domain on
  `scan_clk`, a ring access and camera lines through to checked
  descriptors) and an extra bench in which every clock gate is held open.
- Coverage 99.9% of lines and 99.3% of branches, with no exclusion. The
  mutant check catches 30 of 30 drawn mutants and 20 of 20 in control logic
  (run 10), and 29 of 30 and 20 of 20 with seed 2 (build/so_mut_seed2_final,
  bench of 5921c95).
- The whole sign-off of run 10: bench, coverage, mutants, gatesim, equiv,
  rtl, crossings, slack, clocks, electrical, drc, lvs, ir, power, rebuilt,
  goals and faults (9 of 9 planted faults caught) among its 30 checks.
- The project's own checks on run 10: scan shift through all 16 chains,
  four-state reset, utilization, insertion delay and skew, hold-buffer
  share, SLVT share (which also keeps flops and clock cells out of SLVT) and
  idle power (6.4% of full load) pass.
- Timing evidence from the routed layout (`make timing_evidence`): the worst
  endpoints, the specification's named paths, every SRAM clock pin against
  its branch and each clock's insertion delay at SS and FF, in the run
  record and the integration notes.
- The hand-off views (LEF, Liberty at SS, TT and FF, each from a session of
  its own, and the SDC with the schedule) are committed in views/ and held
  to the layout by the rebuilt check. Netlist and SPEF are rebuilt by
  `make views` and are not committed for their size.

Open:

- One mutant of the seed-2 draw survives: the front idle hold with bit 1 of
  its count inverted closes the front gate after 14 idle cycles in place of
  16. It can show at the ports only in the gate bit of `STATUS` or the
  timing of an access in those two cycles, where no run places one. The
  review record, section 4, gives the argument.
- Core resets are not swept across the descriptor transfer, the camera
  trials start from FIFO pointer 0 only, shift is not simulated on the RTL,
  and no run changes `test_mode` while clocks run.
- The Liberty views' clock-to-output arcs carry no OCV derate, and the ring
  input's setup arc is 10.4 ps larger at SS than the flat figure less the
  uncertainty, for a cause not yet found (integration notes, section 7.1).
- Margins are thin in two places: hold at FF is +3.6 ps, and the latest
  `core_clk` macro clock pin arrives at 342.6 ps against the 350 ps
  insertion budget (368.9 ps late, with the 5% derate).
- No skew schedule is in force, because no named path needs one (at least
  44 ps of slack), so the code that applies an offset has never run.
- Synthesis adds no leaf clock gates, because the equivalence checker could
  not prove a netlist with them. The 17 leaf gates of the RTL on the
  ungated branches bring idle power within the target.
- The bench's twelve runs take 72 s of Verilator time on a loaded machine,
  over the 40 s that keeps gatesim and mutants quick.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of commit
5d8d23a with 11 of 11 steps in 12.6 minutes on six cores.

## Targets and results

The targets of the specification are listed against the measured results
below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 40,000 core cycles a line | 40,000 (`FIGURE line_cycles`) | run 10, sign-off bench |
| Setup at SS, 5% OCV | slack at least 0 | +101.6 ps (func), +3.836 ns (shift) | run 10, sign-off slack |
| Hold at SS, TT and FF | slack at least 0 | +3.6 ps (worst, FF), +39.7 ps (SS) | run 10, sign-off slack |
| core_clk insertion at SS | at most 350 ps | 339.8 ps (own check), 338.4 ps (sign-off latency), 295.7 ps mean | run 10, `make check-clock-tree` |
| Skew among unscheduled flops | at most 80 ps | 46.5 ps (sign-off), 40.9 ps (own check) | run 10, sign-off clocks |
| Scheduled offsets | within 60 ps, met within 15 ps | none planned, named paths at least 44 ps | run 10, `make timing_evidence` |
| Hold buffers | under 10% of cell area | 3.94% at SS and FF | run 10, `make check-hold-buffers` |
| Idle power | at most 15% of full load | 6.4% (1.27 of 19.70 mW) | run 10, `make check-idle-power` |
| SLVT share | at most 25% of cells | 3.55%, no flop or clock cell | run 10, `make check-slvt` |
| Utilization, outline | 54%, 3:2 | 53.66%, 259.20 x 172.80 um | run 10, `make check-utilization` |
| Die area | at most 46,675 um2 | 46,674.7 um2 | run 10, sign-off goals |
| Routing layers | signals M1 to M7, M8 and M9 power | held | run 10, sign-off routing |
| Static IR drop | at most 3% per rail | 2.63% | run 10, sign-off ir |
| Power on the workload | none set | 55.7 mW | run 10, sign-off power |
| Cells | planned 50,000, ceiling 100,000 | 44,773 after synthesis | run 10, sign-off size |
| DRC, LVS | no marker beyond a stock block's | pass | run 10, sign-off drc and lvs |

SRAM timing and power rest on the kit's typical-only SRAM views, so figures
through the SRAMs are estimates.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command on the function checks (lock, design, bench,
mutants), the reference model's unit checks, synthesis, the layout through
placement with its constraint, macro and supply checks, the early sign-off on
the placed DEF, the floorplan and scan check with its fault case, and the
equivalence of the placed netlist with the RTL. `make signoff` rebuilds the
block to GDS, builds the hand-off views and runs the whole sign-off (111
minutes from an empty build on nine cores in run 10), `make signoff_record`
also renews runs/signoff.csv, `make release` applies the release bars to
that build, and `make timing_evidence` writes the path, clock and view
tables from it. `python3 model/make_cases.py`
regenerates the bench cases in tests/cases/ from the reference model.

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
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, integration notes, review record |
| runs/ | run table and records of the runs that decided something |
