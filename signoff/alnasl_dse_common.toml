# ============================================================================
# alnasl_dse_common.toml   Settings shared by both sign-off configurations
# ============================================================================

design = "design.json"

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

# The chip feeds the block from bumps 50 um apart on each rail, the VSS
# bumps midway between those of VDD. Each bump is a 16 um pad over one M9
# strap of its rail, taken as points every 2 um along the strap under it.
[power]
sources.VDD = [
    ["M9",  20.91,   28.4], ["M9",  20.91,   30.4], ["M9",  20.91,   32.4], ["M9",  20.91,   34.4], ["M9",  20.91,   36.4], ["M9",  20.91,   38.4], ["M9",  20.91,   40.4], ["M9",  20.91,   42.4], ["M9",  20.91,   44.4],
    ["M9",  70.91,   28.4], ["M9",  70.91,   30.4], ["M9",  70.91,   32.4], ["M9",  70.91,   34.4], ["M9",  70.91,   36.4], ["M9",  70.91,   38.4], ["M9",  70.91,   40.4], ["M9",  70.91,   42.4], ["M9",  70.91,   44.4],
    ["M9", 120.91,   28.4], ["M9", 120.91,   30.4], ["M9", 120.91,   32.4], ["M9", 120.91,   34.4], ["M9", 120.91,   36.4], ["M9", 120.91,   38.4], ["M9", 120.91,   40.4], ["M9", 120.91,   42.4], ["M9", 120.91,   44.4],
    ["M9", 170.91,   28.4], ["M9", 170.91,   30.4], ["M9", 170.91,   32.4], ["M9", 170.91,   34.4], ["M9", 170.91,   36.4], ["M9", 170.91,   38.4], ["M9", 170.91,   40.4], ["M9", 170.91,   42.4], ["M9", 170.91,   44.4],
    ["M9", 220.91,   28.4], ["M9", 220.91,   30.4], ["M9", 220.91,   32.4], ["M9", 220.91,   34.4], ["M9", 220.91,   36.4], ["M9", 220.91,   38.4], ["M9", 220.91,   40.4], ["M9", 220.91,   42.4], ["M9", 220.91,   44.4],
    ["M9",  20.91,   78.4], ["M9",  20.91,   80.4], ["M9",  20.91,   82.4], ["M9",  20.91,   84.4], ["M9",  20.91,   86.4], ["M9",  20.91,   88.4], ["M9",  20.91,   90.4], ["M9",  20.91,   92.4], ["M9",  20.91,   94.4],
    ["M9",  70.91,   78.4], ["M9",  70.91,   80.4], ["M9",  70.91,   82.4], ["M9",  70.91,   84.4], ["M9",  70.91,   86.4], ["M9",  70.91,   88.4], ["M9",  70.91,   90.4], ["M9",  70.91,   92.4], ["M9",  70.91,   94.4],
    ["M9", 120.91,   78.4], ["M9", 120.91,   80.4], ["M9", 120.91,   82.4], ["M9", 120.91,   84.4], ["M9", 120.91,   86.4], ["M9", 120.91,   88.4], ["M9", 120.91,   90.4], ["M9", 120.91,   92.4], ["M9", 120.91,   94.4],
    ["M9", 170.91,   78.4], ["M9", 170.91,   80.4], ["M9", 170.91,   82.4], ["M9", 170.91,   84.4], ["M9", 170.91,   86.4], ["M9", 170.91,   88.4], ["M9", 170.91,   90.4], ["M9", 170.91,   92.4], ["M9", 170.91,   94.4],
    ["M9", 220.91,   78.4], ["M9", 220.91,   80.4], ["M9", 220.91,   82.4], ["M9", 220.91,   84.4], ["M9", 220.91,   86.4], ["M9", 220.91,   88.4], ["M9", 220.91,   90.4], ["M9", 220.91,   92.4], ["M9", 220.91,   94.4],
    ["M9",  20.91,  128.4], ["M9",  20.91,  130.4], ["M9",  20.91,  132.4], ["M9",  20.91,  134.4], ["M9",  20.91,  136.4], ["M9",  20.91,  138.4], ["M9",  20.91,  140.4], ["M9",  20.91,  142.4], ["M9",  20.91,  144.4],
    ["M9",  70.91,  128.4], ["M9",  70.91,  130.4], ["M9",  70.91,  132.4], ["M9",  70.91,  134.4], ["M9",  70.91,  136.4], ["M9",  70.91,  138.4], ["M9",  70.91,  140.4], ["M9",  70.91,  142.4], ["M9",  70.91,  144.4],
    ["M9", 120.91,  128.4], ["M9", 120.91,  130.4], ["M9", 120.91,  132.4], ["M9", 120.91,  134.4], ["M9", 120.91,  136.4], ["M9", 120.91,  138.4], ["M9", 120.91,  140.4], ["M9", 120.91,  142.4], ["M9", 120.91,  144.4],
    ["M9", 170.91,  128.4], ["M9", 170.91,  130.4], ["M9", 170.91,  132.4], ["M9", 170.91,  134.4], ["M9", 170.91,  136.4], ["M9", 170.91,  138.4], ["M9", 170.91,  140.4], ["M9", 170.91,  142.4], ["M9", 170.91,  144.4],
    ["M9", 220.91,  128.4], ["M9", 220.91,  130.4], ["M9", 220.91,  132.4], ["M9", 220.91,  134.4], ["M9", 220.91,  136.4], ["M9", 220.91,  138.4], ["M9", 220.91,  140.4], ["M9", 220.91,  142.4], ["M9", 220.91,  144.4],
]
sources.VSS = [
    ["M9",  33.41,    3.4], ["M9",  33.41,    5.4], ["M9",  33.41,    7.4], ["M9",  33.41,    9.4], ["M9",  33.41,   11.4], ["M9",  33.41,   13.4], ["M9",  33.41,   15.4], ["M9",  33.41,   17.4], ["M9",  33.41,   19.4],
    ["M9",  83.41,    3.4], ["M9",  83.41,    5.4], ["M9",  83.41,    7.4], ["M9",  83.41,    9.4], ["M9",  83.41,   11.4], ["M9",  83.41,   13.4], ["M9",  83.41,   15.4], ["M9",  83.41,   17.4], ["M9",  83.41,   19.4],
    ["M9", 133.41,    3.4], ["M9", 133.41,    5.4], ["M9", 133.41,    7.4], ["M9", 133.41,    9.4], ["M9", 133.41,   11.4], ["M9", 133.41,   13.4], ["M9", 133.41,   15.4], ["M9", 133.41,   17.4], ["M9", 133.41,   19.4],
    ["M9", 183.41,    3.4], ["M9", 183.41,    5.4], ["M9", 183.41,    7.4], ["M9", 183.41,    9.4], ["M9", 183.41,   11.4], ["M9", 183.41,   13.4], ["M9", 183.41,   15.4], ["M9", 183.41,   17.4], ["M9", 183.41,   19.4],
    ["M9", 233.41,    3.4], ["M9", 233.41,    5.4], ["M9", 233.41,    7.4], ["M9", 233.41,    9.4], ["M9", 233.41,   11.4], ["M9", 233.41,   13.4], ["M9", 233.41,   15.4], ["M9", 233.41,   17.4], ["M9", 233.41,   19.4],
    ["M9",  33.41,   53.4], ["M9",  33.41,   55.4], ["M9",  33.41,   57.4], ["M9",  33.41,   59.4], ["M9",  33.41,   61.4], ["M9",  33.41,   63.4], ["M9",  33.41,   65.4], ["M9",  33.41,   67.4], ["M9",  33.41,   69.4],
    ["M9",  83.41,   53.4], ["M9",  83.41,   55.4], ["M9",  83.41,   57.4], ["M9",  83.41,   59.4], ["M9",  83.41,   61.4], ["M9",  83.41,   63.4], ["M9",  83.41,   65.4], ["M9",  83.41,   67.4], ["M9",  83.41,   69.4],
    ["M9", 133.41,   53.4], ["M9", 133.41,   55.4], ["M9", 133.41,   57.4], ["M9", 133.41,   59.4], ["M9", 133.41,   61.4], ["M9", 133.41,   63.4], ["M9", 133.41,   65.4], ["M9", 133.41,   67.4], ["M9", 133.41,   69.4],
    ["M9", 183.41,   53.4], ["M9", 183.41,   55.4], ["M9", 183.41,   57.4], ["M9", 183.41,   59.4], ["M9", 183.41,   61.4], ["M9", 183.41,   63.4], ["M9", 183.41,   65.4], ["M9", 183.41,   67.4], ["M9", 183.41,   69.4],
    ["M9", 233.41,   53.4], ["M9", 233.41,   55.4], ["M9", 233.41,   57.4], ["M9", 233.41,   59.4], ["M9", 233.41,   61.4], ["M9", 233.41,   63.4], ["M9", 233.41,   65.4], ["M9", 233.41,   67.4], ["M9", 233.41,   69.4],
    ["M9",  33.41,  103.4], ["M9",  33.41,  105.4], ["M9",  33.41,  107.4], ["M9",  33.41,  109.4], ["M9",  33.41,  111.4], ["M9",  33.41,  113.4], ["M9",  33.41,  115.4], ["M9",  33.41,  117.4], ["M9",  33.41,  119.4],
    ["M9",  83.41,  103.4], ["M9",  83.41,  105.4], ["M9",  83.41,  107.4], ["M9",  83.41,  109.4], ["M9",  83.41,  111.4], ["M9",  83.41,  113.4], ["M9",  83.41,  115.4], ["M9",  83.41,  117.4], ["M9",  83.41,  119.4],
    ["M9", 133.41,  103.4], ["M9", 133.41,  105.4], ["M9", 133.41,  107.4], ["M9", 133.41,  109.4], ["M9", 133.41,  111.4], ["M9", 133.41,  113.4], ["M9", 133.41,  115.4], ["M9", 133.41,  117.4], ["M9", 133.41,  119.4],
    ["M9", 183.41,  103.4], ["M9", 183.41,  105.4], ["M9", 183.41,  107.4], ["M9", 183.41,  109.4], ["M9", 183.41,  111.4], ["M9", 183.41,  113.4], ["M9", 183.41,  115.4], ["M9", 183.41,  117.4], ["M9", 183.41,  119.4],
    ["M9", 233.41,  103.4], ["M9", 233.41,  105.4], ["M9", 233.41,  107.4], ["M9", 233.41,  109.4], ["M9", 233.41,  111.4], ["M9", 233.41,  113.4], ["M9", 233.41,  115.4], ["M9", 233.41,  117.4], ["M9", 233.41,  119.4],
    ["M9",  33.41,  153.4], ["M9",  33.41,  155.4], ["M9",  33.41,  157.4], ["M9",  33.41,  159.4], ["M9",  33.41,  161.4], ["M9",  33.41,  163.4], ["M9",  33.41,  165.4], ["M9",  33.41,  167.4], ["M9",  33.41,  169.4],
    ["M9",  83.41,  153.4], ["M9",  83.41,  155.4], ["M9",  83.41,  157.4], ["M9",  83.41,  159.4], ["M9",  83.41,  161.4], ["M9",  83.41,  163.4], ["M9",  83.41,  165.4], ["M9",  83.41,  167.4], ["M9",  83.41,  169.4],
    ["M9", 133.41,  153.4], ["M9", 133.41,  155.4], ["M9", 133.41,  157.4], ["M9", 133.41,  159.4], ["M9", 133.41,  161.4], ["M9", 133.41,  163.4], ["M9", 133.41,  165.4], ["M9", 133.41,  167.4], ["M9", 133.41,  169.4],
    ["M9", 183.41,  153.4], ["M9", 183.41,  155.4], ["M9", 183.41,  157.4], ["M9", 183.41,  159.4], ["M9", 183.41,  161.4], ["M9", 183.41,  163.4], ["M9", 183.41,  165.4], ["M9", 183.41,  167.4], ["M9", 183.41,  169.4],
    ["M9", 233.41,  153.4], ["M9", 233.41,  155.4], ["M9", 233.41,  157.4], ["M9", 233.41,  159.4], ["M9", 233.41,  161.4], ["M9", 233.41,  163.4], ["M9", 233.41,  165.4], ["M9", 233.41,  167.4], ["M9", 233.41,  169.4],
]

# ----------------------------------------------------------------------------
# Bench with the clock gates held open
# ----------------------------------------------------------------------------

# +gates_open=1 raises scan_en with test_mode low, which holds every clock
# gate open, so these runs show that gating changes no function. Only the
# RTL takes them: in a netlist after scan, scan_en also selects the chains.
[[extra_bench]]
top       = "alnasl_dse_tb"
files     = ["tb/alnasl_dse_tb_pkg.sv", "tb/axis_checker.sv", "tb/alnasl_dse_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=blobs +ring_period_ps=1000 +gates_open=1", "+test=flush +ring_period_ps=1000 +gates_open=1"]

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
reason = "ring requests and acknowledges cross as toggles, one change per handshake or per crossing reset; an acknowledge that a core reset fakes carries an error, and the ring reset resets the node before it can read one"

[[crossing]]
scheme = "qualified"
from   = ["u_desc_out.g_entry[*].entry_value"]
reason = "a descriptor word is written before the write pointer that covers it passes its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.packet_address", "u_ring_node.packet_data", "u_ring_node.packet_write"]
reason = "the ring request is held from before its toggle flips until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bank.response_data", "u_reg_bank.response_error"]
reason = "the response is held from before the acknowledge toggle flips until the next request; a core reset sets the error within a core cycle of clearing the toggle, over two ring edges before the node reads it"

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

# ----------------------------------------------------------------------------
# Bench with the reset trials of every transfer
# ----------------------------------------------------------------------------

# The trials of each reset alone and all four together in each cycle of
# every transfer take about 40 s on the RTL with ring_clk at its 10 ns and
# over an hour on the routed netlist, past the gate simulation's time limit,
# so they run on the RTL alone, after the reset sweep that the bench's own
# reset_sweep run repeats.
[[extra_bench]]
top       = "alnasl_dse_tb"
files     = ["tb/alnasl_dse_tb_pkg.sv", "tb/axis_checker.sv", "tb/alnasl_dse_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=reset_rules +seed=5"]

# ----------------------------------------------------------------------------
# Bench with the ring answers and fab discards under resets
# ----------------------------------------------------------------------------

# A core reset starts in each 0.5 ns of a ring access, with ring_clk at its
# 10 ns, and an ok answer must carry an access made once. A fab reset starts
# in each 0.5 ns between two descriptors of a line end, and FAB_DISCARDS
# must rise by the descriptors that never reach the port.
[[extra_bench]]
top       = "alnasl_dse_tb"
files     = ["tb/alnasl_dse_tb_pkg.sv", "tb/axis_checker.sv", "tb/alnasl_dse_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=ring_answers", "+test=fab_discards"]

# ----------------------------------------------------------------------------
# Bench with the comb line packet timed at four cycles a pixel
# ----------------------------------------------------------------------------

# The locked bench times the comb packet against a bound set at five cycles a
# pixel, which the 40-column RTL meets even with the parent write buffer
# never hit. tb/comb_timing.sv is bound into the bench and holds the same
# packet to a bound halfway between the RTL and that fault.
[[extra_bench]]
top       = "alnasl_dse_tb"
files     = ["tb/alnasl_dse_tb_pkg.sv", "tb/axis_checker.sv", "tb/alnasl_dse_tb.sv", "tb/comb_timing.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=blobs +ring_period_ps=1000"]

# ----------------------------------------------------------------------------
# Bench with the line-end tail and flush-after-write cases
# ----------------------------------------------------------------------------

# The bench's twelve runs are taken, so these two cases of the model run here.
[[extra_bench]]
top       = "alnasl_dse_tb"
files     = ["tb/alnasl_dse_tb_pkg.sv", "tb/axis_checker.sv", "tb/alnasl_dse_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=line_end_tail,flush_after_write +ring_period_ps=1000"]

# ----------------------------------------------------------------------------
# Bench with the run queue stall timed at the camera ports
# ----------------------------------------------------------------------------

# The queue_stall case fills the 32-entry run queue during a line end.
# tb/queue_stall.sv is bound into the bench and holds the core cycles that
# the line starts at camera 0 lose to the figure of specification 8.1.
[[extra_bench]]
top       = "alnasl_dse_tb"
files     = ["tb/alnasl_dse_tb_pkg.sv", "tb/axis_checker.sv", "tb/alnasl_dse_tb.sv", "tb/queue_stall.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=queue_stall +ring_period_ps=1000"]

# ----------------------------------------------------------------------------
# Bench with the line period by seam setting and the ENABLE restarts
# ----------------------------------------------------------------------------

# line_rate holds the camera 0 line period to 4 L cycles at six seam
# settings, from overlaps of 8 to 254. enable_restart sets, clears and sets
# ENABLE with no line between the rising edges, and clears it while a line
# start waits for two cameras. Neither run tests a reset.
[[extra_bench]]
top       = "alnasl_dse_tb"
files     = ["tb/alnasl_dse_tb_pkg.sv", "tb/axis_checker.sv", "tb/alnasl_dse_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=line_rate +ring_period_ps=1000", "+test=enable_restart +ring_period_ps=1000"]
