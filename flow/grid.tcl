# ============================================================================
# grid.tcl   Power grid of alnasl_dse from the rails to the M9 mesh
# ============================================================================

source flow/settings.tcl

read_db build/pins/pins.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M8 and M9 carry only the mesh, and its M9 straps are the block's supply
# pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $grid(m5_width) -pitch $grid(m5_pitch) -offset [expr {$grid(m5_pitch) / 4}]
add_pdn_stripe -grid core -layer M6 -width $grid(m6_width) -pitch $grid(m6_pitch) -offset [expr {$grid(m6_pitch) / 4}]
add_pdn_stripe -grid core -layer M7 -width $grid(m7_width) -pitch $grid(m7_pitch) -offset [expr {$grid(m7_pitch) / 4}]
add_pdn_stripe -grid core -layer M8 -width $grid(m8_width) -pitch $grid(m8_pitch) -offset [expr {$grid(m8_pitch) / 4}]
add_pdn_stripe -grid core -layer M9 -width $grid(m9_width) -pitch $grid(m9_pitch) -offset [expr {$grid(m9_pitch) / 4}]

# The core M7 pitch puts only a VDD strap over the FIFO column, so one VSS
# strap is added over the column, clear of the VDD strap.
set top_block [ord::get_db_block]
set dbu       [$top_block getDbUnitsPerMicron]
set fifo_left {}
foreach inst [$top_block getInsts] {
    if {[regexp {^u_cam_fifo_\d[./]u_ram[./]u_macro$} [$inst getName]]} {
        lappend fifo_left [expr {double([[$inst getBBox] xMin]) / $dbu}]
    }
}
if {[llength $fifo_left] != 4 || [tcl::mathfunc::min {*}$fifo_left] != [tcl::mathfunc::max {*}$fifo_left]} {
    error "grid: four camera FIFO macros in one column expected, found at x $fifo_left"
}

set core_left  [expr {double([[$top_block getCoreArea] xMin]) / $dbu}]
set vss_offset [expr {[lindex $fifo_left 0] + $grid(fifo_m7_offset) - $core_left}]
add_pdn_stripe -grid core -layer M7 -width $grid(m7_width) -pitch $grid(m7_pitch) -nets VSS -number_of_straps 1 \
    -offset $vss_offset

# The M8 pitch leaves the last VSS strap 21 um under the north edge, where
# the top camera FIFO and the row buffer banks sit, and the first 40-column
# layout dropped 3.5% on VSS there through the FIFO column's one M7 strap.
# One more VSS strap runs along the north edge.
set core_bottom [expr {double([[$top_block getCoreArea] yMin]) / $dbu}]
set core_top    [expr {double([[$top_block getCoreArea] yMax]) / $dbu}]
add_pdn_stripe -grid core -layer M8 -width $grid(m8_width) -pitch $grid(m8_pitch) -nets VSS -number_of_straps 1 \
    -offset [expr {$core_top - $core_bottom - $grid(north_m8_inset)}]

# The default V6 and V8 arrays break the cut spacing rules, so both get a
# wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $grid(m8_m9_cut_pitch)

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Every SRAM has its supply on horizontal M4 bars, which M5 straps across the
# whole macro pick up.
define_pdn_grid -name srams -macro -cells {^fakeram} -grid_over_boundary

add_pdn_stripe -grid srams -layer M5 -width $grid(m5_width) -pitch $grid(macro_m5_pitch) -offset [expr {$grid(macro_m5_pitch) / 4}]

add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# ----------------------------------------------------------------------------
# FIFO grid
# ----------------------------------------------------------------------------

# The camera FIFO macros draw a large current through a narrow outline, so
# they get three M5 straps of each net and M6 straps every 2.4 um, which take
# it from the M7 straps over the column.
define_pdn_grid -name fifos -macro -cells {^fakeregfile} -grid_over_boundary

add_pdn_stripe -grid fifos -layer M5 -width $grid(m5_width) -pitch $grid(fifo_m5_pitch) -offset [expr {$grid(fifo_m5_pitch) / 4}]
add_pdn_stripe -grid fifos -layer M6 -width $grid(m6_width) -pitch $grid(fifo_m6_pitch) -offset [expr {$grid(fifo_m6_pitch) / 4}]

add_pdn_connect -grid fifos -layers {M4 M5}
add_pdn_connect -grid fifos -layers {M5 M6}
add_pdn_connect -grid fifos -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, which stops any drop analysis.
set_layer_rc -layer M8 -resistance $grid(m8_resistance)
set_layer_rc -layer M9 -resistance $grid(m9_resistance)

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db  build/grid/grid.odb
write_def build/grid/grid.def
