# ============================================================================
# alnasl_dse.toml   Sign-off configuration of the flat block
# ============================================================================

include = "signoff/alnasl_dse.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/alnasl_dse.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/alnasl_dse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/alnasl_dse_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The project's models replace the kit's, which OR a write into the old word
# or are missing.
[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]
