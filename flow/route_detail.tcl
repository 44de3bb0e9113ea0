# ============================================================================
# route_detail.tcl   Detailed route of alnasl_dse on M2 to M7
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl

read_db build/route/global.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl

set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc build/route/drc.rpt \
    -bottom_routing_layer $route(bottom_layer) \
    -top_routing_layer $route(top_layer) \
    -verbose 1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db build/route/routed.odb
write_def build/route/routed.def
