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

![Routed block, run 09](doc/images/alnasl_dse_routed.png)

## Status

The block is **not signed off**. The figures below come from run 09, the
whole sign-off (`make signoff_record`) on the layout of the frozen RTL
(e82d9cf), built at commit 5bb2583, unless a row names another run. Run
records are in runs/, the sign-off figures in
[runs/signoff.csv](runs/signoff.csv), and every open item stands in
[signoff/pending](signoff/pending). CI passing on a clean clone is noted at the
end of this section.

The RTL is frozen at commit e82d9cf. Its synthesis gives 44,796 standard
cells of 6,614.8 um2 and 21 SRAM macros of 15,706.2 um2, and the die of
263.52 x 177.12 um (46,674.7 um2) is bounded by a goal of the locked
sign-off limits. Later RTL changes need a reason from a report, a review or
a failing test (specification, section 1.2 RTL freeze).

Closed:

- The specification, interface specification, integration notes and the
  review record, in which every finding of both plan reviews has its fix and
  its covering run ([doc/design_review.rst](doc/design_review.rst)).
- The bit-exact reference model and the eight bench cases that it generates.
- The full RTL at `MAC_COLUMNS` = 32 with the twelve bench runs, and an
  extra bench of the RTL alone in which every clock gate is held open, so
  that gating is seen to change no function.
- Coverage in CI: 99.9% of lines and 99.2% of branches, with no exclusion.
  The mutant check catches 30 of 30 drawn mutants and 20 of 20 in control
  logic, and 28 of 30 and 20 of 20 with seed 2.
- Synthesis, and the proof by the equivalence checker that the placed
  netlist equals the RTL, in CI.
- Run 09, the whole sign-off in both modes at every corner: 29 checks pass,
  among them bench, coverage, mutants, gatesim, equiv, rtl, crossings,
  slack, clocks, electrical, drc, lvs, ir, power, rebuilt and goals.
- The project's own checks on run 09: scan shift through all 16 chains,
  four-state reset, utilization, insertion delay and skew, hold-buffer
  share, SLVT share and idle power (6.5% of full load) pass.
- The hand-off views (LEF, Liberty at SS, TT and FF, each from a session of
  its own, and the SDC with the schedule) are committed in views/ and held
  to the layout by the rebuilt check. Netlist and SPEF are rebuilt by
  `make views` and are not committed for their size.

Open:

- Run 09 ended in SIGNOFF FAIL, with the record check failing only because
  its pending row had nothing left to cover once the run wrote
  runs/signoff.csv. The row is removed, and no whole run has been made with
  the current pending list, so an OPEN verdict is expected but not seen.
  A partial run of slack and record since then passed record (4 of 4
  items against runs/signoff.csv).
- The faults check catches seven of its eight planted faults. The all-SLVT
  layout, which stays in as a planted fault, raises idle power only to 9.4%
  of full load, under the 15% limit, so the idle-power check passes it.
  Root clock gates tied open in the netlist raise it to 83.7% and are
  caught.
- Two mutants of the draw with seed 2 survive on the frozen RTL (the
  default draw catches 30 of 30 and 20 of 20). The front idle hold with
  bit 1 of its count inverted closes the front gate after 14 idle cycles in
  place of 16, which shows at the ports only in the timing of a ring access
  that wakes the gate and in power, and no run places an access in those
  two cycles. The core test clock mux with its functional select stuck at 1
  differs only in test mode with `core_clk` high, so a test-mode run that
  holds the functional clocks low cannot catch it. Both are listed with
  their arguments in the review record, section 4.
- No skew schedule is in force: no SRAM read path binds (worst read slack
  225.9 ps, run 04), so the schedule file states that no offset was needed,
  and the code that applies an offset has never run.
- Synthesis adds no leaf clock gates, because the equivalence checker could
  not prove a netlist with them. The 17 leaf gates of the RTL on the
  ungated branches bring idle power within the target.

CI (`.ci/run`, which calls `make ci`) passed on a clean clone of commit
65b997c with 11 of 11 steps in 7.5 minutes.

## Targets and results

The targets of the specification are listed against the measured results
below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 40,000 core cycles a line | 40,000 (`FIGURE line_cycles`) | run 09, sign-off bench |
| Setup at SS, 5% OCV | slack at least 0 | +111.0 ps (func), +3.8 ns (shift) | run 09, sign-off slack |
| Hold at SS, TT and FF | slack at least 0 | +5.8 ps (worst, FF) | run 09, sign-off slack |
| core_clk insertion at SS | at most 350 ps | 313.9 ps (latest flop 337.9 ps), 280.4 ps mean | run 09, `make check-clock-tree` |
| Skew among unscheduled flops | at most 80 ps | 36.3 ps (sign-off), 34.0 ps (own check) | run 09, sign-off clocks |
| Scheduled offsets | within 60 ps, met within 15 ps | none planned | run 04 |
| Hold buffers | under 10% of cell area | 4.66% at SS and FF | run 09, `make check-hold-buffers` |
| Idle power | at most 15% of full load | 6.5% (1.25 of 19.28 mW) | run 09, `make check-idle-power` |
| SLVT share | at most 25% of cells | 2.68% | run 09, `make check-slvt` |
| Utilization, outline | 54%, 3:2 | 53.81%, 259.20 x 172.80 um | run 09, `make check-utilization` |
| Routing layers | signals M1 to M7, M8 and M9 power | held | run 09, sign-off routing |
| Static IR drop | at most 3% per rail | 2.63% | run 09, sign-off ir |
| Power on the workload | none set | 55.5 mW | run 09, sign-off power |
| Cells | planned 50,000, ceiling 100,000 | 44,796 after synthesis | run 09, sign-off size |
| DRC, LVS | no marker beyond a stock block's | pass | run 09, sign-off drc and lvs |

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
block to GDS, builds the hand-off views and runs the whole sign-off (68
minutes on 15 cores in run 09), and `make signoff_record` also renews
runs/signoff.csv. `python3 model/make_cases.py`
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
