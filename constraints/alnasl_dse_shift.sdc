# ============================================================================
# alnasl_dse_shift.sdc   Scan shift mode constraints of alnasl_dse
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every clock root takes scan_clk through its test mux, every clock gate is
# open through its test enable and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Tester ports on scan_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# The functional clock ports are left out because the test muxes block them in
# this mode.
set test_inputs [get_ports {cam*_data* cam*_valid cam*_sol cam*_eol desc_tready
                            ring_in_data* ring_in_valid core_rst_n px_rst_n
                            fab_rst_n ring_rst_n scan_en test_mode scan_in*}]
set test_clock  [at_mean_arrival scan_clk]

set_input_delay  {*}$test_clock -max 5000 $test_inputs
set_input_delay  {*}$test_clock -min 0    $test_inputs
set_output_delay {*}$test_clock -max 5000 [all_outputs]
set_output_delay {*}$test_clock -min 0    [all_outputs]
