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

![Routed block, run 08](doc/images/alnasl_dse_routed.png)

## Status

The block is **not signed off**. The figures below come from the runs that
each row names, made at commit 5cf8ad9 or, for runs 04 and 08, at the
commits their records give (RTL unchanged since 45e8940, synthesis of
5675851, flow of 26d1152). CI passed on commit 5cf8ad9 with 11 of 11
steps. Run records are in runs/, and every open item stands in
[signoff/pending](signoff/pending).

Closed:

- The specification, interface specification, integration notes and the
  review record, in which every finding of both plan reviews has its fix and
  its covering run ([doc/design_review.rst](doc/design_review.rst)).
- The bit-exact reference model and the eight bench cases that it generates.
- The full RTL at `MAC_COLUMNS` = 32, the twelve bench runs (lock, design and
  bench pass in the sign-off command), and the mutant check in CI.
- Synthesis, and the proof by the equivalence checker that the placed
  netlist equals the RTL, in CI.
- Coverage in CI: 99.9% of lines and 99.2% of branches, with no exclusion.
  The mutant check catches 29 of 30 drawn mutants and 20 of 20 in control
  logic.
- The layout to GDS (run 08): slack, electrical, clocks, routing, DRC, LVS,
  static IR drop, power, grid, placement, macros, crossings, structure and
  constraints all pass in the sign-off command's layout checks, and its rtl
  check matches the final netlist to the RTL.
- Gate simulation of the synthesized and final netlists of run 08: all
  twelve runs pass from three random starts and from all ones.
- The project's own checks on run 08: scan shift through all 16 chains,
  four-state reset, utilization, insertion delay and skew, hold-buffer share
  and SLVT share pass.

Open:

- No whole sign-off has run on the current layout. The only whole run
  (run 06, on an older netlist) ended in SIGNOFF FAIL. On run 08 every
  check of the sign-off command has run in parts except goals and record,
  and no whole run has been recorded in runs/signoff.csv. The faults check
  catches six of its seven planted faults, and the idle-power fault stays
  open while the clean layout misses that target too.
- Idle power is 16.1% of full load against the 15% target. It was 13.4%
  with the leaf clock gates of synthesis, which were dropped because the
  equivalence checker could not prove a netlist that has them. The
  registers on the ungated branch of core_clk are the likely cause, which is
  not yet measured.
- A probe of the idle-power check found that holding one root clock gate
  open stalls the workload on the RTL (a camera held off for 25,000
  px_clk cycles). Gating should never change function, so this is listed
  as a design fault that is not yet analysed.
- RTL freeze has not been declared, because the idle power miss and the
  probe above call for RTL changes.
- One mutant of a later draw (seed 2) survives in the idle hold and one in
  the test clock mux, and the union buffer's full flag inverted survives in
  the default draw because it only changes timing.
- The hand-off views (LEF, Liberty per corner, SPEF, SDC) are built by
  `make views`, but none is committed or held to the layout by the
  sign-off command's rebuilt check.
- No skew schedule is in force: no SRAM read path binds (worst read slack
  225.9 ps, run 04), so the schedule file states that no offset was needed,
  and the code that applies an offset has never run.

## Targets and results

The targets of the specification are listed against the measured results
below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 40,000 core cycles a line | 40,000 (`FIGURE line_cycles`) | sign-off bench, workload run, CI of 5cf8ad9 |
| Setup at SS, 5% OCV | slack at least 0 | +67.7 ps (func), shift met | run 08, sign-off slack |
| Hold at SS and FF | slack at least 0 | +3.8 ps (worst, shift FF) | run 08, sign-off slack |
| core_clk insertion at SS | at most 350 ps | 318.8 ps (latest flop 343.9 ps), 284.9 ps mean | run 08, `make check-clock-tree` and sign-off clocks |
| Skew among unscheduled flops | at most 80 ps | 46.2 ps | run 08, sign-off clocks |
| Scheduled offsets | within 60 ps, met within 15 ps | none planned | run 04 |
| Hold buffers | under 10% of cell area | 4.90% at SS and FF | run 08, `make check-hold-buffers` |
| Idle power | at most 15% of full load | **16.1%** | `make check-idle-power`, run 08 |
| SLVT share | at most 25% of cells | 2.60% | run 08, `make check-slvt` |
| Utilization, outline | 54%, 3:2 | 53.76%, 259.20 x 172.80 um | run 08, `make check-utilization` |
| Routing layers | signals M1 to M7, M8 and M9 power | held | run 08, sign-off routing |
| Static IR drop | at most 3% per rail | 2.68% | run 08, sign-off ir |
| Cells | planned 50,000, ceiling 100,000 | 44,633 after synthesis | CI synthesis of 5cf8ad9 |
| DRC, LVS | no marker beyond a stock block's | pass | run 08, sign-off drc and lvs |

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
block to GDS and runs the whole sign-off. `python3 model/make_cases.py`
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
