# ============================================================================
# eco_settings.tcl   Settings of the hold ECO on the routed layout
# ============================================================================

# The ECO's own target is +10 ps of hold at every endpoint in sign-off,
# whose extraction reads up to 4 ps below this stage's figure. The margin
# leaves room for that and for the new wires.
set eco(hold_margin)             16

# One delay buffer adds 18 to 21 ps at the fast corner with its wire on
# the routed layout, and takes the second figure from setup at the slow one.
set eco(buffer_cell)             BUFx2_ASAP7_75t_R
set eco(buffer_delay)            16
set eco(buffer_setup_cost)       20
set eco(setup_margin)            100

# Distance of a macro pin's buffers from the macro's edge, in um
set eco(macro_offset)            1.0
