# ============================================================================
# unmet_offset.sdc   Deliberate test bug: an offset that the tree lacks
# ============================================================================

if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -45.0 [get_pins {u_encoder.u_weights.u_macro/clk}]
}
