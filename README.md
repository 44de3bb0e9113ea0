# Alnasl-DSE

Alnasl-DSE is the streaming defect segmenter of a four-camera web-inspection
processor. It stitches four line-scan camera streams into lines of up to 8,000
pixels, scores every pixel with a fused INT8 network, cleans the mask with a
k-of-9 filter and sends one 128-bit AXI4-Stream descriptor for each closed
blob. It is one flat ASAP7 block, `alnasl_dse`, with a 1.0 GHz core clock and
21 SRAM macros ([specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst)).

![Routed 40-column layout of release 2.0 (run 17, layout C; signed off in runs 24 and 25)](doc/images/alnasl_dse_routed.png)

## Release 2.0

**Release 2.0 is commit 765d798**, the 40-column grade signed off at the
specification's targets: `MAC_COLUMNS` 40, four cycles a pixel, 32,000
cycles a line, RTL frozen at 91ad199 (53,030 cells, specification section
1.2). Run 24, a whole `make signoff_record` of a clean clone of 5abc7f0
with an empty build folder and HOME, ended in `SIGNOFF PASS alnasl_dse: 30
passed; not applicable: frozen, antenna, levels, record` (4 hours 19
minutes). Run 25, `make release` on that build fast-forwarded to 765d798,
ended in `SIGNOFF PASS alnasl_dse: 31 passed; not applicable: frozen,
antenna, levels` with the release bars and nothing open (3 hours). The
commits between 5abc7f0 and 765d798 change records, documents, CI and
comments only. Release 1.1 (commit 213fbcf) and release 1.0 (commit
5cc81a1) are built from their own commits, as
[doc/releases.rst](doc/releases.rst) gives with their runs and lists.

## Targets and results

The figures of release 2.0 come from run 25, the release run of commit
765d798, unless the run column names another; run 25 judged the layout of
run 24, which rebuilt run 18's byte for byte.

| Target | Specification | Release 2.0 | Run |
|---|---|---|---|
| Throughput | at most 32,000 core cycles a line | 32,000 (`FIGURE line_cycles`) | run 25, sign-off bench |
| Line rate with run-queue stalls | none set (finding D5) | at most 33,828 cycles a line (derived); `queue_stall` case loses 1,104 cycles as derived | run 22 |
| Setup at SS, 5% OCV | slack at least 0 | +65.2 ps (func), +3.777 ns (shift) | run 25, sign-off slack |
| Hold at SS, TT and FF | slack at least 0 | +6.2 ps (worst, shift FF), +10.6 ps (func FF) | run 25, sign-off slack |
| core_clk tree at SS | insertion at most 350 ps (late, without derates), skew at most 80 ps | 337.3 ps (row-buffer bank 7 clock pin), skew 24.0 ps | run 24, `make check-clock-tree` |
| Cell mix | hold buffers under 10% of area, SLVT at most 25% of cells | 5.10%, 2.78% | run 24, `make check-hold-buffers`, `make check-slvt` |
| Idle power | at most 15% of full load | 5.4% (1.328 of 24.372 mW) | run 24, `make check-idle-power` |
| Utilization, outline | 54%, 3:2 | 54.59%, 265.68 x 177.12 um core | run 24, `make check-utilization` |
| Die area | at most 48,989 um2 (locked goal) | 48,988.8 um2 | run 25, sign-off goals |
| Static IR drop | at most 3% per rail | 2.52% (17.7 mV) | run 25, sign-off ir |
| Power on the workload | none set | 54.3 mW (estimate) | run 25, sign-off power |
| Cells | planned 50,000, ceiling 100,000 | 53,030 after synthesis | run 25, sign-off size |
| DRC, LVS | no marker beyond a stock block's | pass | run 25, sign-off drc and lvs |
| Coverage and mutants, own bench alone | at least 90%; 85% and 70% of mutants | 99.9% lines, 98.9% branches; 29 of 30, 19 of 20 | run 25, sign-off coverage and mutants |
| Hand-off views | arcs within 1.0 ps of the flat timing | within 0.7 ps of the sign-off's at SS, TT and FF | run 23, `make timing_evidence` |

## Status

Main is release 2.0 with evidence and tests added after it, and no change
of design, constraints, layout scripts, views or sign-off settings. Run 26
found why the router's timer read 20 ps less setup slack than the sign-off
at one blob-merger endpoint: it times the inputs of a gate that carry one
signal as switching together, and the sign-off's timer one by one; under
the router's reading the worst setup at SS is +53.5 ps and no worst hold
moves (`make joint_inputs`). Run 27 put the unit tests of five units into
CI (`make check-units`); none had been run by a target, and the register
bank's had not compiled since the 40-column RTL. CI passed on a clean clone
of 05bd169 with 19 of 19 steps in 14.4 minutes in three lanes on 15 cores;
its code is that of main, and the later commits change records and
documents.

Closed for 2.0: the reference model and cases at 40 columns; the RTL with
its encoder unit test and the cases of review findings D1, D2, D4 and D6;
the RTL freeze and outline (D3); the layout with its planned clock tree and
north VSS strap; the views written from an extraction stage that equals the
sign-off's (run 23, arcs within 0.7 ps); the insertion limit's definition
and budget (specification 9); the planted fault `root_gates_open`, caught
in runs 20, 24 and 25 with the sign-off's patience at four; the run-queue
stall of D5 measured against its derivation (run 22); broken RTL copies for
28 of the 34 reset and test-mode checks, with the other six listed with
their reasons (run 21); the whole sign-off (run 24) and the release run
(run 25); CI in three lanes within 20 minutes.

Open: D5 itself, since the 32-entry run queue loses up to 1,828 cycles a
line where more than 19 runs close early in it (specification 8.1); mutant
91 (the copy pipeline's reset), which only the encoder unit test catches;
the broken copy `ring_request_toggle_kept_alone`, which the locked bench
does not catch (the ring unit test does, run 27); and the bench's 70 s
(run 24) to 102 s (run 25) of Verilator time against the advised 40 s. The
review record lists D1 to D6.

## Building and testing

`make ci`, which `.ci/run` calls, runs the integration steps of
.ci/steps.sh in three lanes side by side, each pinned to cores of its own
out of the 15 that it needs: the sign-off command's function checks, the
flow to placement with its checks followed by the short simulations, and
the broken RTL copies against the bench followed by the unit tests. Each step leaves its log in
build/ci, and the run ends with every step's verdict and time. `make
signoff` builds the layout from the RTL and signs it off with
signoff/alnasl_dse.toml (4 hours 19 minutes on eleven cores in run 24,
most of it the idle-power check of the open-gate fault), `make
signoff_record` also renews runs/signoff.csv, and `make release` applies the
release bars to that build. `make checks` runs the project's own checks on
the routed layout, `make check-units` the unit tests, and `make
joint_inputs` times the routed layout with gate inputs on one signal
together and apart. The flow runs at seven threads by default (`THREADS`),
the count at which the layout of record repeats byte for byte.

The project needs the installed `signoff` command, and only its `SIGNOFF
PASS` verdict counts as signed off. [tools/README.rst](tools/README.rst)
lists the synthesis, layout, simulation and equivalence tools and their
versions. The ASAP7 platform of the OpenROAD flow scripts in `$FLOW_HOME`
supplies the kit's libraries, LEF and GDS.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/, macros/ | SystemVerilog RTL and the SRAM simulation models |
| tb/, tests/ | testbenches, unit tests, generated bench cases, bad inputs of the checks |
| model/ | bit-exact reference model and the case generator |
| constraints/, flow/ | SDC of both modes, layout stages and their settings |
| tools/ | tool commands, synthesis script, equivalence job |
| checks/, signoff/ | own checks, sign-off configuration, locked limits, open items |
| views/ | hand-off LEF, Liberty and SDC |
| doc/, runs/ | specification, interface, integration notes, review record, release history, run table and records |
