# ============================================================================
# lef.tcl   Technology, cell and SRAM abstracts
# ============================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $libraries(lef_flavours) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram $libraries(srams) {
    read_lef $platform_dir/lef/$sram.lef
}
