# ============================================================================
# alnasl_dse.toml   Sign-off configuration of the flat block
# ============================================================================

include = "signoff/alnasl_dse.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/alnasl_dse.v"
def   = "build/final/final.def"
gds   = "build/final/final.gds"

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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip feeds the block from bumps 50 um apart on each rail, taken as
# points on the M9 straps, the VSS bumps midway between those of VDD.
[power]
sources.VDD = [["M9",  20.91, 36.4], ["M9",  70.91, 36.4], ["M9", 120.91, 36.4], ["M9", 170.91, 36.4], ["M9", 220.91, 36.4],
               ["M9",  20.91, 86.4], ["M9",  70.91, 86.4], ["M9", 120.91, 86.4], ["M9", 170.91, 86.4], ["M9", 220.91, 86.4],
               ["M9",  20.91, 136.4], ["M9",  70.91, 136.4], ["M9", 120.91, 136.4], ["M9", 170.91, 136.4], ["M9", 220.91, 136.4]]
sources.VSS = [["M9",  33.41, 11.4], ["M9",  83.41, 11.4], ["M9", 133.41, 11.4], ["M9", 183.41, 11.4], ["M9", 233.41, 11.4],
               ["M9",  33.41, 61.4], ["M9",  83.41, 61.4], ["M9", 133.41, 61.4], ["M9", 183.41, 61.4], ["M9", 233.41, 61.4],
               ["M9",  33.41, 111.4], ["M9",  83.41, 111.4], ["M9", 133.41, 111.4], ["M9", 183.41, 111.4], ["M9", 233.41, 111.4],
               ["M9",  33.41, 161.4], ["M9",  83.41, 161.4], ["M9", 133.41, 161.4], ["M9", 183.41, 161.4], ["M9", 233.41, 161.4]]

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched after placement, so only the layout has them"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cam_fifo_*.read_gray", "u_cam_fifo_*.write_gray",
          "u_desc_out.read_pointer_gray", "u_desc_out.write_pointer_gray"]
reason = "FIFO pointers cross in Gray code, so at most one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bank.acknowledge_toggle", "u_ring_node.request_toggle"]
reason = "ring requests and acknowledges cross as toggles, one change per handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_desc_out.entries"]
reason = "a descriptor word is written before the write pointer that covers it passes its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.packet_address", "u_ring_node.packet_data", "u_ring_node.packet_write"]
reason = "the ring request is held from before its toggle flips until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bank.response_data", "u_reg_bank.response_error"]
reason = "the response is held from before the acknowledge toggle flips until the next request"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the core reset enters a two-flop synchronizer in each domain that it resets"

[[crossing]]
scheme = "reset"
from   = ["px_rst_n"]
modes  = ["func"]
reason = "the camera reset enters a two-flop synchronizer in each domain that it resets"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
modes  = ["func"]
reason = "the fabric reset enters a two-flop synchronizer in each domain that it resets"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "the ring reset enters a two-flop synchronizer in each domain that it resets"
