# ============================================================================
# alnasl_dse_eco.toml   Sign-off configuration of the release 1.1 ECO
# ============================================================================

include = ["signoff/alnasl_dse.limits.toml", "signoff/alnasl_dse_common.toml"]

[files]
synth = "build/synth/alnasl_dse.v"
def   = "build/eco/eco.def"
gds   = "build/eco/eco.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The ECO adds delay buffers to the routed 1.0 layout and changes nothing
# else: every cell of the start keeps its place, and the clock tree, pins
# and outline stay.
[frozen]
start  = "build/final/final.def"
keep   = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "a hold ECO of delay buffers on the routed 1.0 layout"

# Targets of the ECO
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.090

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 3.5

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/alnasl_dse*.lib"
built     = "build/views/alnasl_dse*.lib"

[[rebuilt]]
committed = "views/alnasl_dse.lef"
built     = "build/views/alnasl_dse.lef"

[[rebuilt]]
committed = "views/alnasl_dse.sdc"
built     = "build/views/alnasl_dse.sdc"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# Each build damages the files that its check reads, whichever of the final
# and the placed layout that is.
[[fault]]
name    = "scan_flop_without_enable"
build   = "python3 tests/faults/scan_enable_low.py build/eco/eco.v build/place/placed.v"
command = "make check-scan"
says    = "bits wrong"
needs   = ["build/eco/eco.v", "build/place/placed.v"]

[[fault]]
name    = "descriptor_last_without_reset"
patch   = "tests/faults/desc_tlast_reset.patch"
command = "make check-reset-x"
says    = "desc_tlast unknown"

[[fault]]
name    = "core_cut_short"
build   = "python3 tests/faults/damage_layout.py short_core build/eco/eco.def build/cts/cts.def build/place/placed.def"
command = "make check-utilization"
says    = "is not 3:2"
needs   = ["build/eco/eco.def", "build/cts/cts.def", "build/place/placed.def"]

[[fault]]
name    = "unmet_clock_offset"
build   = "cat tests/cases/unmet_offset.sdc >> build/cts/schedule.sdc"
command = "make check-clock-tree"
says    = "misses its plan"
needs   = ["build/eco/eco.def", "build/eco/eco.spef", "build/cts/cts.def"]

[[fault]]
name    = "large_hold_buffers"
build   = "python3 tests/faults/damage_layout.py large_hold_buffers build/eco/eco.def build/cts/cts.def"
command = "make check-hold-buffers"
says    = "hold buffers take"
needs   = ["build/eco/eco.def", "build/cts/cts.def"]

[[fault]]
name    = "logic_in_slvt"
build   = "python3 tests/faults/damage_layout.py slvt_logic build/eco/eco.def build/cts/cts.def build/place/placed.def"
command = "make check-slvt"
says    = "of the cells, over 25%"
needs   = ["build/eco/eco.def", "build/cts/cts.def", "build/place/placed.def"]

# An all-SLVT layout breaks the SLVT share of the cells. Its leakage raises
# idle power too, but not past that check's limit, so the idle-power check
# takes the root gates tied open as its failing input.
[[fault]]
name    = "all_cells_slvt"
build   = "python3 tests/faults/damage_layout.py all_slvt build/eco/eco.def build/cts/cts.def build/place/placed.def"
command = "make check-slvt"
says    = "of the cells, over 25%"
needs   = ["build/eco/eco.def", "build/cts/cts.def", "build/place/placed.def"]

# Flops and clock cells in SLVT stay just under the share, so only the rule
# that keeps them LVT or RVT finds them.
[[fault]]
name    = "clock_cells_slvt"
build   = "python3 tests/faults/damage_layout.py clock_cells_slvt build/eco/eco.def build/cts/cts.def build/place/placed.def"
command = "make check-slvt"
says    = "flops or clock cells in SLVT"
needs   = ["build/eco/eco.def", "build/cts/cts.def", "build/place/placed.def"]

# Root clock gates whose enables are tied high in the final netlist leave
# every pipeline branch clocked while idle.
[[fault]]
name    = "root_gates_open"
build   = "python3 tests/faults/damage_layout.py root_gates_open build/eco/eco.v"
command = "make check-idle-power"
says    = "of full load, over 15%"
needs   = ["build/eco/eco.v", "build/eco/eco.def", "build/eco/eco.spef"]
