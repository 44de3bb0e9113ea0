# Alnasl-DSE

Alnasl-DSE is the streaming defect segmenter of a four-camera web-inspection
processor. It stitches four line-scan camera streams into lines of up to 8,000
pixels, scores every pixel with a fused INT8 network, cleans the mask with a
k-of-9 filter and sends one 128-bit AXI4-Stream descriptor for each closed
blob. It is one flat ASAP7 block, `alnasl_dse`, with a 1.0 GHz core clock and
21 SRAM macros ([specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst)).

![Routed layout of main with the mended RTL (run 30, signed off in run 32)](doc/images/alnasl_dse_routed.png)

## Main and release 2.0

**Release 2.0 is commit 765d798**, signed off in runs 24 and 25 and
described with its figures in [doc/releases.rst](doc/releases.rst), section
5. Release 1.1 (commit 213fbcf) and release 1.0 (commit 5cc81a1) are built
from their own commits.

Main mends four defects of the release 2.0 RTL that were seen at the ports,
each with a bench run that fails on the RTL of release 2.0 and passes on
main: the line period rose above 4 L cycles at seam overlaps from 122
(`line_rate`), two rising edges of `ENABLE` before a line cancelled in the
row buffer (`enable_restart`), a ring access hit by a core reset could be
answered ok with data 0 (`ring_answers`), and `FAB_DISCARDS` counted a
descriptor that had been delivered (`fab_discards`). The mends cost 850
cells after synthesis (53,880 against 53,030) in the outline of release
2.0. Run 32, a whole `make signoff_record` of a clean clone of commit
af86dc5 with an empty build folder and HOME, ended in `SIGNOFF PASS alnasl_dse: 30 passed; not applicable: frozen, antenna, levels, record`
(3 hours 45 minutes). The commits after af86dc5 change the reset trials, unit
tests, own checks, records and documents; the sign-off's function checks
passed on commit e1ba956 with those trials (run 32, section 4).

## Targets and results

The figures of main come from run 32, the whole sign-off of commit af86dc5,
unless the run column names another; those of release 2.0 from runs 24 and
25.

| Target | Specification | Main (af86dc5) | Run | Release 2.0 (765d798) |
|---|---|---|---|---|
| Throughput | at most 32,000 core cycles a line | 32,000 (`FIGURE line_cycles`), and 4 L at six seam settings | run 32, sign-off bench; run 30, `line_rate` | 32,000 at overlaps of 64, up to 402 cycles a line more at larger overlaps (run 28) |
| Setup at SS, 5% OCV | slack at least 0 | +72.0 ps (func), +3.819 ns (shift) | run 32, sign-off slack | +65.2 ps, +3.777 ns |
| Hold at SS, TT and FF | slack at least 0 | +7.2 ps (worst, FF, both modes), +45.4 ps (func SS) | run 32, sign-off slack | +6.2 ps (shift FF) |
| core_clk tree at SS | insertion at most 350 ps (late, without derates), skew at most 80 ps | 336.1 ps (row-buffer bank 0 clock pin), skew 19.5 ps | run 32, `make check-clock-tree` | 337.3 ps, 24.0 ps |
| Cell mix | hold buffers under 10% of area, SLVT at most 25% of cells | 4.68%, 2.47% | run 32, `make check-hold-buffers`, `make check-slvt` | 5.10%, 2.78% |
| Idle power | at most 15% of full load | 5.6% (1.381 of 24.453 mW) | run 32, `make check-idle-power` | 5.4% |
| Utilization, outline | 54%, 3:2 | 54.88%, 265.68 x 177.12 um core | run 32, `make check-utilization` | 54.59%, same core |
| Die area | at most 48,989 um2 (locked goal) | 48,988.8 um2 | run 32, sign-off goals | 48,988.8 um2 |
| Static IR drop | at most 3% per rail | 2.53% (17.7 mV, VDD) | run 32, sign-off ir | 2.52% (VSS) |
| Power on the workload | none set | 54.4 mW (estimate) | run 32, sign-off power | 54.3 mW |
| Cells | planned 50,000, ceiling 100,000 | 53,880 after synthesis | run 32, sign-off size | 53,030 |
| DRC, LVS | no marker beyond a stock block's | pass | run 32, sign-off drc and lvs | pass |
| Coverage and mutants, own bench alone | at least 90%; 85% and 70% of mutants | 99.7% lines, 98.2% branches; 29 of 30, 19 of 20 | run 32, sign-off coverage and mutants | 99.9%, 98.9%; 29 of 30, 19 of 20 |
| Planted faults | each caught by its check | 10 of 10 | run 32, sign-off faults | 10 of 10 |
| Hand-off views | arcs within 1.0 ps of the flat timing | within 0.6 ps at SS, TT and FF | run 32, `make timing_evidence` | within 0.7 ps |

## Status

Closed on main: the four defects above with their bench runs (runs 28 to
30) and the whole sign-off of their layout (run 32); the reset trials
`reset_sweep`, `core_reset` and `reset_rules` with `ring_clk` at its
specified 10 ns (run 29), of which `reset_sweep` and `reset_rules` now fail
on the RTL of release 2.0 by reading back the table words that a core reset
hits (run 33); the broken RTL copies of the bench at 10 ns (runs 31 and 33),
which now catch `ring_request_toggle_kept_alone` too;
the register bank and camera front unit tests for the mended RTL, with
three more broken copies that they catch; six places of the interface
specification and the specification where a reader had to guess; the
integration notes for the layout of main. CI passed on a clean clone of
983711d, 19 of 19 steps in 23.4 minutes in three lanes on 15 cores; the
later commits change documents only.

Open: `core_reset` and the all-four trials of `reset_rules` give the same
answers on both RTLs, since no access is in flight when the core reset of
`core_reset` starts and the ring node is reset with the core in the others;
the skewed-camera form of the `ENABLE` defect, which read `LINES_DISCARDED`
3 on release 2.0, was not reproduced (run 28); `line_rate` resolves a line
period to one `px_clk` period, so an excess of 2 cycles a line or less goes
unseen; the broken copy `ring_ack_at_execute_alone` is not caught with the
ring at 10 ns (run 31); D5 itself (the 32-entry run queue loses up to 1,828
cycles a line where more than 19 runs close early in it, specification
8.1); mutant 91, which only the encoder unit test catches; no release run (`--release`) of main; and the bench's
Verilator time, 97 s for the twelve runs (run 32), against the advised 40 s.
The review record lists D1 to D6.

## Building and testing

`make ci`, which `.ci/run` calls, runs the integration steps of
.ci/steps.sh in three lanes side by side, each pinned to cores of its own
out of the 15 that it needs: the sign-off command's function checks, the
flow to placement with its checks followed by the short simulations, and
the broken RTL copies against the bench followed by the unit tests. Each step leaves its log in
build/ci, and the run ends with every step's verdict and time. `make
signoff` builds the layout from the RTL and signs it off with
signoff/alnasl_dse.toml (3 hours 45 minutes on twelve cores in run 32,
most of it the idle-power check of the open-gate fault), `make
signoff_record` also renews runs/signoff.csv, and `make release` applies the
release bars to that build. `make checks` runs the project's own checks on
the routed layout, `make check-units` the unit tests, and `make
joint_inputs` times the routed layout with gate inputs on one signal
together and apart. The flow runs at seven threads by default (`THREADS`),
the count at which the layout of record repeats byte for byte. The hold ECO
stage (`make eco`, flow/eco.mk) stays in the tree for a routed layout that
misses hold, outside the build and CI; the layout of main needs none, and
the ECO of record is that of release 1.1, made at commit 213fbcf.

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
