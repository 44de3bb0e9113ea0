# ============================================================================
# finish.tcl   Antenna check, fill and the final layout files
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source flow/clock_report.tcl

read_db build/route/routed.odb
set ::clock_tree_built 1
read_modes

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set violations [check_antennas -report_file build/final/antenna.rpt]
puts "finish: $violations antenna violations"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $finish(fillers)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      build/final/final.odb
write_def     build/final/final.def
write_verilog build/final/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance $grid(m8_resistance)
set_layer_rc -layer M9 -resistance $grid(m9_resistance)

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/final/final.spef

foreach scene $scenes {
    report_checks -path_delay max -scene $scene -group_path_count 10 \
        -fields {fanout cap slew input_pin} -digits 1 > build/final/setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 10 \
        -fields {fanout cap slew input_pin} -digits 1 > build/final/hold_$scene.rpt
}
report_clock_latency -scenes func_slow -digits 1 > build/final/latency.rpt
report_clock_skew -digits 1 > build/final/skew.rpt
report_clock_arrivals build/final/clock_arrivals.rpt

foreach scene $scenes {
    puts [format "finish: %-10s setup %7.1f ps  hold %7.1f ps" $scene \
              [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
