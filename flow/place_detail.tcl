# ============================================================================
# place_detail.tcl   Repair, legal placement and placed timing
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db build/scan/stitched.odb
read_sdc constraints/alnasl_dse_func.sdc
source $platform_dir/setRC.tcl

set_dont_use $libraries(dont_use)
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db      build/place/placed.odb
write_def     build/place/placed.def
write_verilog build/place/placed.v

estimate_parasitics -placement
foreach clock {core_clk px_clk fab_clk ring_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 10 \
        -fields {fanout cap slew input_pin} -digits 1 > build/place/setup_$clock.rpt
}
report_checks -path_delay min -group_path_count 10 \
    -fields {fanout cap slew input_pin} -digits 1 > build/place/hold.rpt
check_setup -verbose > build/place/check_setup.rpt

set report build/place/srams.rpt
file delete $report
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        report_checks -path_delay max -from [get_cells [$inst getName]] -format end -digits 1 >> $report
        report_checks -path_delay max -to [get_cells [$inst getName]] -format end -digits 1 >> $report
    }
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
