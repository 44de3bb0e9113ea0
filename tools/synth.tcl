# ============================================================================
# synth.tcl   Slow-corner synthesis of alnasl_dse with gatesyn
# ============================================================================

lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]

source flow/settings.tcl

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

source flow/libraries.tcl
source flow/lef.tcl

set_dont_use $libraries(dont_use)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n px_rst_n fab_rst_n ring_rst_n}

# No leaf clock gates: with them the equivalence checker related none of
# their registers to the RTL in ten jobs, and without them it proves the
# netlist in seconds. The three root gates of the RTL do the idle gating.

read_rtl -top alnasl_dse {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/stages

write_netlist $out_dir/alnasl_dse.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
