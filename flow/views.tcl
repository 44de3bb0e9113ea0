# ============================================================================
# views.tcl   Abstract and timing views of the routed block
# ============================================================================

source flow/settings.tcl

set view $::env(VIEW)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
    read_db build/final/final.odb
    write_abstract_lef -bloat_occupied_layers build/views/alnasl_dse.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, because with both loaded
# the fast view takes the slow corner's clock to output.
set corner      $::env(VIEW_CORNER)
set corner_tags [dict get {slow SS typical TT fast FF} $corner]
source flow/corners.tcl

read_db build/final/final.odb
set ::clock_tree_built 1
read_sdc build/views/alnasl_dse_views.sdc
read_sdc build/cts/schedule.sdc
read_spef build/final/final.spef

write_timing_model -library_name alnasl_dse_$corner -cell_name alnasl_dse build/views/alnasl_dse_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
