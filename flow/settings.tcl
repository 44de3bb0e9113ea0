# ============================================================================
# settings.tcl   Flow settings of alnasl_dse by stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set libraries(threshold_voltages) {RVT LVT SLVT}
set libraries(lef_flavours)       {R L SL}
set libraries(corner)             SS
set libraries(srams)              {fakeregfile_32x46 fakeram_256x128 fakeram_256x64
                                   fakeram7_64x256 fakeram7_256x34 fakeram7_256x32}

# The x1p and xp sizes are barred to ease routing congestion, as the kit's
# platform does. DFFHQx4 and DFFLQx4 have no scan twin, the scan flops go in
# after the floorplan, and flops, latches and clock gates stay out of SLVT.
set libraries(dont_use)           {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
                                   SDF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* ICGx2*_ASAP7*
                                   ICGx3*_ASAP7* ICGx4*_ASAP7* ICGx5*_ASAP7* ICGx6*_ASAP7*
                                   ICGx8*_ASAP7* DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The allowance covers what the layout adds to the synthesized cells with
# their scan twins: taps, the clock tree and the repair buffers. The first
# routed 40-column layout grew by 10.8% and filled 52.9% of a core sized
# with 14%, so 11% is used.
set floorplan(utilization)       0.54
set floorplan(cell_allowance)    0.11

# The core of the 2.0 freeze (656 rows, 265.68 x 177.12 um) is the largest
# that the die area goal of 48,989 um2 allows, so a later netlist fills it
# more densely rather than growing it.
set floorplan(max_rows)          656
set floorplan(aspect)            1.5
set floorplan(site)              asap7sc7p5t
set floorplan(site_width)        0.054
set floorplan(row_height)        0.270
set floorplan(core_margin)       2.160
set floorplan(channel)           14.04
set floorplan(port_channel)      14.04
set floorplan(m4_pitch)          0.048
set floorplan(row_halo)          0.540
set floorplan(tap_cell)          TAPCELL_ASAP7_75t_R
set floorplan(tap_distance)      25
set floorplan(scan_twins)        {{^DFFHQN(x[1-3])_} {SDFH\1_}
                                  {^DFFLQN(x[1-3])_} {SDFL\1_}}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pins(horizontal_layer)       M4
set pins(vertical_layer)         M5
set pins(track_step)             8

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set grid(rail_width)             0.018
set grid(m5_width)               0.120
set grid(m5_pitch)               10.800
set grid(m6_width)               0.288
set grid(m6_pitch)               10.800
set grid(m7_width)               0.544
set grid(m7_pitch)               21.600
set grid(m8_width)               1.600
set grid(m8_pitch)               25.000
set grid(m9_width)               1.600
set grid(m9_pitch)               25.000
set grid(north_m8_inset)         4.000
set grid(macro_m5_pitch)         4.000
set grid(fifo_m5_pitch)          2.000
set grid(fifo_m6_pitch)          2.400
set grid(fifo_m7_offset)         3.800
set grid(m6_m7_cut_pitch)        0.078
set grid(m8_m9_cut_pitch)        0.114
set grid(m8_resistance)          8.4e-3
set grid(m9_resistance)          8.9e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan(chains)                 16
set scan(enable_fanout)          24
set scan(buffer)                 BUFx4_ASAP7_75t_R
set scan(output_gate)            AND2x2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place(signal_layers)         M2-M7
set place(clock_layers)          M5-M7
set place(density)               0.60
set place(seed)                  1
