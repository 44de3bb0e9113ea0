# ============================================================================
# pins.tcl   Port placement from the pin plan
# ============================================================================

source flow/settings.tcl

read_db build/floorplan/floorplan.odb
source build/pins/pins.tcl

foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$term getName] has no place"
    }
}

write_db  build/pins/pins.odb
write_def build/pins/pins.def
