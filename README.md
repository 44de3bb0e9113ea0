# Alnasl-DSE

Alnasl-DSE is the streaming defect segmenter of a four-camera web-inspection
processor. It stitches four line-scan camera streams into lines of up to 8,000
pixels, scores every pixel with a fused INT8 network, cleans the mask with a
k-of-9 filter and sends one 128-bit AXI4-Stream descriptor for each closed
blob. It is one flat ASAP7 block, `alnasl_dse`, with a 1.0 GHz core clock and
21 SRAM macros ([specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst)).

![Routed layout of main with the mended RTL (run 30, commit 7d7b251)](doc/images/alnasl_dse_routed.png)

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
descriptor that had been delivered (`fab_discards`). The layout of commit
7d7b251 keeps the outline of release 2.0; the whole sign-off of that commit
is run 32, which was started from a clean clone and had not ended when
these figures were written.

## Targets and results

The figures of main come from run 30, the layout of commit 7d7b251, and
those of release 2.0 from runs 24 and 25. The sign-off's own figures of main
(slack, IR, power, coverage, mutants, faults) await run 32.

| Target | Specification | Main (7d7b251) | Release 2.0 (765d798) |
|---|---|---|---|
| Throughput | at most 32,000 core cycles a line | 32,000 (`FIGURE line_cycles`), and 4 L at six seam settings (`line_rate`) | 32,000 at overlaps of 64; up to 402 cycles a line more at larger overlaps (run 28) |
| Setup at SS, 5% OCV | slack at least 0 | +67.1 ps (func, router's timer) | +65.2 ps (func), +3.777 ns (shift) |
| Hold at SS, TT and FF | slack at least 0 | +9.7 ps (FF, router's timer) | +6.2 ps (worst, shift FF) |
| core_clk tree at SS | insertion at most 350 ps (late, without derates), skew at most 80 ps | 336.1 ps, skew 19.5 ps (run 32 parasitics) | 337.3 ps, skew 24.0 ps |
| Cell mix | hold buffers under 10% of area, SLVT at most 25% of cells | 4.68%, 2.47% | 5.10%, 2.78% |
| Utilization, outline | 54%, 3:2 | 54.88%, 265.68 x 177.12 um core | 54.59%, same core |
| Die area | at most 48,989 um2 (locked goal) | 48,988.8 um2 | 48,988.8 um2 |
| Cells | planned 50,000, ceiling 100,000 | 53,880 after synthesis | 53,030 |
| DRC | no marker beyond a stock block's | 0 routing violations | pass |

## Status

Closed on main: the four defects above with their bench runs (runs 28 to
30); the reset trials `reset_sweep`, `core_reset` and `reset_rules` with
`ring_clk` at its specified 10 ns (run 29); the register bank and camera
front unit tests for the mended RTL, with three more broken copies that
they catch; six places of the interface specification and the
specification where a reader had to guess.

Open: the whole sign-off of main (run 32) had not ended; of the reset
trials at 10 ns, `reset_sweep` and `reset_rules` fail on the RTL of release
2.0 since they read back the table words that a core reset hits (run 33),
but `core_reset` cannot, as no access is in flight when its reset starts,
and the all-four trials of `reset_rules` give the same answers on both
RTLs; the skewed-camera form of the
`ENABLE` defect, which read `LINES_DISCARDED` 3 on release 2.0, was not
reproduced (run 28); `line_rate` resolves a line period to one `px_clk`
period, so an excess of 2 cycles a line or less goes unseen; D5 itself (the
32-entry run queue loses up to 1,828 cycles a line where more than 19 runs
close early in it, specification 8.1); mutant 91, which only the encoder
unit test catches; the broken copy `ring_request_toggle_kept_alone`, which
the bench does not catch (the ring unit test does); and the bench's
Verilator time, about 95 s for the twelve runs and 60 s for the reset
extra runs, against the advised 40 s. The review record lists D1 to D6.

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
