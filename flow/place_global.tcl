# ============================================================================
# place_global.tcl   Timing-driven global placement
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db build/scan/swapped.odb
read_sdc constraints/alnasl_dse_func.sdc
source $platform_dir/setRC.tcl

set_dont_use $libraries(dont_use)
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# The scan enable tree is built when the chains are stitched.
set_dont_touch [get_nets scan_en]

global_placement -timing_driven -routability_driven -density $place(density)

write_db  build/place/global.odb
write_def build/place/global.def
