# ============================================================================
# backend_settings.tcl   Settings of alnasl_dse from clock tree to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts(root_buffer)             BUFx12_ASAP7_75t_L
set cts(buffers)                 {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                                  BUFx12_ASAP7_75t_L}
set cts(sram_buffer)            BUFx6f_ASAP7_75t_L
set cts(gate_cell)               ICGx1_ASAP7_75t_L
set cts(mux_cell)                AO22x2_ASAP7_75t_L
set cts(max_skew)                60
set cts(wire_layer)              M5
set cts(clock_layers)            M5-M7
set cts(ndr_layers)              M5:M7
set cts(gate_spacing)            4.32
set cts(mux_inset)               1.08
set cts(schedule_limit)          60
set cts(schedule_margin)         10
set cts(hold_margin)             15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set route(signal_layers)         M2-M7
set route(layer_adjustment)      0.25
set route(antenna_margin)        10
set route(diode)                 {}

# ----------------------------------------------------------------------------
# Detailed route and finish
# ----------------------------------------------------------------------------

set route(bottom_layer)          M2
set route(top_layer)             M7
# Decaps fill the wide gaps, so the fill stays a few tens of thousands of
# cells, and fillers of each flavour close the rest.
set finish(fillers)              {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R
                                  DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
                                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                                  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                                  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
                                  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                                  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
                                  DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
                                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
