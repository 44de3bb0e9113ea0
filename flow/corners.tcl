# ============================================================================
# corners.tcl   Libraries, modes and timing scenes of the back end
# ============================================================================

set lib_dir $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# A run that writes one corner's views sets corner_tags to that corner alone.
if {![info exists corner_tags]} {
    set corner_tags {SS FF}
}

foreach tag $corner_tags {
    set corner_libraries($tag) {}
    foreach vt $libraries(threshold_voltages) {
        foreach file [list asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
                          asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
                          asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty $lib_dir/$file
            lappend corner_libraries($tag) $lib_dir/$file
        }
    }
}

# The SRAM views are typical only, so both corners take the same files.
set sram_libraries {}
foreach sram $libraries(srams) {
    read_liberty $lib_dir/$sram.lib
    lappend sram_libraries $lib_dir/$sram.lib
}

# ----------------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------------

# Both modes are repaired together, so that shift paths get their hold
# buffers too. The schedule joins the functional mode once it exists.
proc read_modes {} {
    read_sdc -mode func constraints/alnasl_dse_func.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built && [file exists build/cts/schedule.sdc]} {
        read_sdc -mode func build/cts/schedule.sdc
    }
    read_sdc -mode shift constraints/alnasl_dse_shift.sdc
    if {[llength [sta::scenes]] < 4} {
        foreach mode {func shift} {
            define_scene ${mode}_slow -mode $mode -liberty [concat $::corner_libraries(SS) $::sram_libraries]
            define_scene ${mode}_fast -mode $mode -liberty [concat $::corner_libraries(FF) $::sram_libraries]
        }
    }
    set_mode func
}

set scenes {func_slow func_fast shift_slow shift_fast}
