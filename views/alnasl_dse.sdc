# ============================================================================
# alnasl_dse_func.sdc   Functional mode constraints of alnasl_dse
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name px_clk   -period 8000  [get_ports px_clk]
create_clock -name fab_clk  -period 1250  [get_ports fab_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30   [get_clocks core_clk]
set_clock_uncertainty -setup 240  [get_clocks px_clk]
set_clock_uncertainty -setup 37.5 [get_clocks fab_clk]
set_clock_uncertainty -setup 300  [get_clocks ring_clk]
set_clock_uncertainty -hold  10   [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The test clock muxes select the functional clocks and every clock gate
# follows its functional enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs reach only scan data pins, which scan_en leaves unread here.
set_case_analysis 0 [get_ports scan_in*]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their arcs carry twice the usual margin.
set sram_cells [get_lib_cells {*/fakeregfile_32x46 */fakeram_256x128 */fakeram_256x64
                               */fakeram7_64x256 */fakeram7_256x34 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Cameras on px_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set camera_inputs  [get_ports {cam*_data* cam*_valid cam*_sol cam*_eol}]
set camera_outputs [get_ports cam*_ready]
set camera_clock   [at_mean_arrival px_clk]

set_input_delay  {*}$camera_clock -max 3600 $camera_inputs
set_input_delay  {*}$camera_clock -min 0    $camera_inputs
set_output_delay {*}$camera_clock -max 3600 $camera_outputs
set_output_delay {*}$camera_clock -min 0    $camera_outputs

# ----------------------------------------------------------------------------
# Descriptor stream on fab_clk
# ----------------------------------------------------------------------------

set descriptor_inputs  [get_ports desc_tready]
set descriptor_outputs [get_ports {desc_tdata* desc_tvalid desc_tlast}]
set descriptor_clock   [at_mean_arrival fab_clk]

set_input_delay  {*}$descriptor_clock -max 625 $descriptor_inputs
set_input_delay  {*}$descriptor_clock -min 0   $descriptor_inputs
set_output_delay {*}$descriptor_clock -max 625 $descriptor_outputs
set_output_delay {*}$descriptor_clock -min 0   $descriptor_outputs

# ----------------------------------------------------------------------------
# Register ring on ring_clk
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set ring_clock   [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n px_rst_n fab_rst_n ring_rst_n}]

# Every reset port enters two-flop synchronizers, so only a bound of one core
# cycle is kept and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Camera FIFO pointers cross through two-flop synchronizers on Gray codes. The
# bound of one core cycle keeps the bits of a pointer within one step.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks px_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks px_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks px_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks px_clk]

# Descriptor FIFO pointers cross on Gray codes and its words are held until
# the write pointer has passed its synchronizer, so one core cycle suffices.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Ring requests and acknowledges cross as toggles with their data held, so the
# bound of one core cycle is far inside the five ring cycles of a handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# ============================================================================
# schedule.sdc   SRAM clock offsets of the built core_clk tree
# ============================================================================

# The tree delivers these offsets itself, so they are given as ideal latency
# only while the clocks are ideal.

# No SRAM read path needed an early clock.
