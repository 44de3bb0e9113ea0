# Alnasl-DSE

Alnasl-DSE is the streaming defect segmenter of a four-camera web-inspection
processor. It stitches four line-scan camera streams into lines of up to 8,000
pixels, scores every pixel with a fused INT8 network, cleans the mask with a
k-of-9 filter and sends one 128-bit AXI4-Stream descriptor for each closed
blob. It is one flat ASAP7 block, `alnasl_dse`, with a 1.0 GHz core clock and
21 SRAM macros ([specification](doc/specification.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst)).

![Routed block of the 1.0 layout (RTL f32297c, run 10), kept by release 1.1 under its hold ECO](doc/images/alnasl_dse_routed.png)

## Targets and results

The targets are listed below against the results of release 1.1 (213fbcf).

| Target | Specification | Release 1.1 at 213fbcf | Run |
|---|---|---|---|
| Throughput | at most 40,000 core cycles a line | 40,000 (`FIGURE line_cycles`) | run 14, sign-off bench |
| Setup at SS, 5% OCV | slack at least 0 | +101.6 ps (func), +3.835 ns (shift) | run 12, sign-off slack |
| Hold at SS, TT and FF | slack at least 0 | +12.3 ps (worst, FF), +41.7 ps (SS) | run 12, sign-off slack |
| core_clk tree at SS | insertion at most 350 ps, skew at most 80 ps | 342.7 ps (latest macro pin), skew 38.9 ps | clean clone of run 13 (same ECO layout), `make check-clock-tree` |
| Cell mix | hold buffers under 10% of area, SLVT at most 25% of cells | 4.14%, 3.53% | run 12, `make check-hold-buffers`, `make check-slvt` |
| Idle power | at most 15% of full load | 6.5% (1.261 of 19.520 mW) | clean clone of run 13, `make check-idle-power` |
| Utilization, outline | 54%, 3:2 | 53.70%, 259.20 x 172.80 um core | run 12, `make check-utilization` |
| Die area | at most 46,675 um2 | 46,674.7 um2 | run 14, sign-off goals |
| Static IR drop | at most 3% per rail | 2.63% (18.4 mV) | run 14, sign-off ir |
| Power on the workload | none set | 55.7 mW (estimate) | run 14, sign-off power |
| Cells | planned 50,000, ceiling 100,000 | 44,773 after synthesis | run 14, sign-off size |
| DRC, LVS | no marker beyond a stock block's | pass | run 14, sign-off drc and lvs |

## Status

**Release 1.1** (commit 213fbcf) is the signed-off release. Run 14, its whole
sign-off, ended in `SIGNOFF PASS alnasl_dse_eco: 31 passed; not applicable:
antenna, levels, record`. Run 15, the release run on 213fbcf, ended in `SIGNOFF
PASS alnasl_dse_eco: 32 passed; not applicable: antenna, levels` and held every
figure of run 14. Release 1.0 is commit 5cc81a1 (runs 10 and 11).

**Main** carries the 2.0 grade (40 MAC columns, 32,000 core cycles a line),
which is in progress. The RTL at commit 91ad199 passes the locked testbench's
twelve runs with `FIGURE line_cycles 32000` in a run of the simulator, not yet
a sign-off run. Its first synthesis gives 53,030 cells (7,862.5 um2 of cells by
the floorplan's count) and SRAMs of 15,706.2 um2, and the 54% and 3:2 rule
gives a core of 268.92 x 179.28 um. The other 2.0 figures are not yet measured.

Closed for 2.0 are the reference model at 40 MAC columns, its bench cases with
their byte-for-byte check in CI, and the RTL of 91ad199 on the locked bench
with its first synthesis. Open are the layout, the whole sign-off, the RTL
freeze, the findings D1 to D5 (review record, section 5) and the items that
the specification, the integration notes and [signoff/pending](signoff/pending)
list. Releases 1.0 and 1.1 and their lists are in
[doc/releases.rst](doc/releases.rst).

## Building and testing

`make ci`, which `.ci/run` calls, runs the integration steps of .ci/steps.sh.
`make signoff` builds the layout and signs it off with signoff/alnasl_dse.toml,
and `make release` applies the release bars to that build. A release is built
from its own commit (doc/releases.rst).

The project needs the installed `signoff` command, and only its `SIGNOFF PASS`
verdict counts as signed off. [tools/README.rst](tools/README.rst) lists the
synthesis, layout, simulation and equivalence tools and their versions. The
ASAP7 platform of the OpenROAD flow scripts in `$FLOW_HOME` supplies the kit's
libraries, LEF and GDS.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/, macros/ | SystemVerilog RTL and the SRAM simulation models |
| tb/, tests/cases/ | testbenches, generated bench cases, bad inputs of the checks |
| model/ | bit-exact reference model and the case generator |
| constraints/, flow/ | SDC of both modes, layout stages and their settings |
| tools/ | tool commands, synthesis script, equivalence job |
| checks/, signoff/ | own checks, sign-off configuration, locked limits, open items |
| views/ | hand-off LEF, Liberty and SDC |
| doc/, runs/ | specification, interface, integration notes, review record, release history, run table and records |
