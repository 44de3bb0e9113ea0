# ============================================================================
# route_global.tcl   Global route, timing repair on routes and antennas
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl

read_db build/cts/cts.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl

set_dont_use $libraries(dont_use)
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_report_file build/route/congestion.rpt -guide_file build/route/global.guide -verbose

# ----------------------------------------------------------------------------
# Repair on routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $cts(hold_margin)
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set violations [check_antennas -report_file build/route/antenna.rpt]
puts "route_global: $violations antenna violations"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db build/route/global.odb
write_def build/route/global.def

estimate_parasitics -global_routing
foreach scene $scenes {
    report_checks -path_delay max -scene $scene -group_path_count 10 \
        -fields {fanout cap slew input_pin} -digits 1 > build/route/global_setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 10 \
        -fields {fanout cap slew input_pin} -digits 1 > build/route/global_hold_$scene.rpt
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
