# ============================================================================
# eco_finish.tcl   Fill and final files of the ECO layout
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source flow/clock_report.tcl

set out_dir $::env(ECO_DIR)

read_db $::env(ECO_LAST)
set ::clock_tree_built 1
read_modes

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

set violations [check_antennas -report_file $out_dir/antenna.rpt]
puts "eco: $violations antenna violations"

filler_placement $finish(fillers)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

write_db      $out_dir/eco.odb
write_def     $out_dir/eco.def
write_verilog $out_dir/eco.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $grid(m8_resistance)
set_layer_rc -layer M9 -resistance $grid(m9_resistance)

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef

foreach scene $scenes {
    report_checks -path_delay max -scene $scene -group_path_count 10 \
        -fields {fanout cap slew input_pin} -digits 1 > $out_dir/setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout cap slew input_pin} -digits 1 > $out_dir/hold_$scene.rpt
}
report_clock_latency -scenes func_slow -digits 1 > $out_dir/latency.rpt
report_clock_arrivals $out_dir/clock_arrivals.rpt

foreach scene $scenes {
    puts [format "eco: final    %-10s setup %7.1f ps  hold %7.1f ps" $scene \
              [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_design_area
