# ============================================================================
# libraries.tcl   Slow-corner Liberty views of cells and SRAMs
# ============================================================================

set lib_dir $platform_dir/lib/NLDM
set corner  $libraries(corner)

# The standard cells come first because the first library sets the units.
foreach vt $libraries(threshold_voltages) {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}

foreach sram $libraries(srams) {
    read_liberty $lib_dir/$sram.lib
}
