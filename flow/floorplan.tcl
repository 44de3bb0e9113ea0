# ============================================================================
# floorplan.tcl   Core outline, SRAM placement and taps of alnasl_dse
# ============================================================================

source flow/settings.tcl
source flow/lef.tcl
source flow/libraries.tcl

read_verilog build/synth/alnasl_dse.v
link_design alnasl_dse
read_sdc constraints/alnasl_dse_func.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Flops are counted at the size of their scan twins, which replace them before
# placement, and the allowance covers taps, end caps, the scan enable tree,
# the clock tree and the buffers of placement and repair.
set cell_area 0.0
set scan_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    foreach {pattern twin} $floorplan(scan_twins) {
        if {[regsub $pattern $name $twin twin_name]} {
            set twin_master [[ord::get_db] findMaster $twin_name]
            set scan_area   [expr {$scan_area + [master_area $twin_master] - [master_area $master]}]
        }
    }
}

set core_area [expr {(($cell_area + $scan_area) * (1 + $floorplan(cell_allowance)) + $sram_area) / $floorplan(utilization)}]

# Rows come in multiples of eight, so that both core edges lie on the M4 track
# grid and SRAM pins flush with them land on tracks.
set rows        [expr {8 * int(round(sqrt($core_area / $floorplan(aspect)) / $floorplan(row_height) / 8))}]
set rows        [expr {min($rows, $floorplan(max_rows))}]
set sites       [expr {int(round($rows * $floorplan(row_height) * $floorplan(aspect) / $floorplan(site_width)))}]
set core_width  [expr {$sites * $floorplan(site_width)}]
set core_height [expr {$rows * $floorplan(row_height)}]

set margin      $floorplan(core_margin)
set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

initialize_floorplan -site $floorplan(site) \
    -die_area  [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAM queries
# ----------------------------------------------------------------------------

# Instances come back in the order of their index, whichever separator the
# netlist uses between levels.
proc find_srams {pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: $count SRAMs expected for $pattern, [llength $found] found"
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc sram_width {inst} {
    expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc sram_height {inst} {
    expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc place_sram {inst x y orientation} {
    set x [expr {round($x * 1000) / 1000.0}]
    set y [expr {round($y * 1000) / 1000.0}]
    set orient [dict get {N R0 FN MY S R180 FS MX} $orientation]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set fifos   [find_srams {^u_cam_fifo_\d[./]u_ram[./]u_macro$}      4]
set tables  [find_srams {^u_ffc[./]u_table_\d[./]u_macro$}          4]
set banks   [find_srams {^u_row_buffer[./]u_bank_\d[./]u_macro$}    8]
set weights [find_srams {^u_encoder[./]u_weights[./]u_macro$}       1]
set runs    [find_srams {^u_blob_merger[./]u_runs_\d[./]u_macro$}   2]
set parent  [find_srams {^u_blob_merger[./]u_parent[./]u_macro$}    1]
set blobs   [find_srams {^u_blob_merger[./]u_blobs[./]u_macro$}     1]

set channel $floorplan(channel)

# ----------------------------------------------------------------------------
# Line input zone
# ----------------------------------------------------------------------------

# The FIFO column hangs from the north edge behind the camera port channel,
# camera 0 lowest, with pins facing the cameras.
set fifo_left   [expr {$core_left + $floorplan(port_channel)}]
set fifo_height [expr {4 * [sram_height [lindex $fifos 0]]}]
set fifo_bottom [expr {$core_top - $fifo_height}]
set fifo_right  [expr {$fifo_left + [sram_width [lindex $fifos 0]]}]

set y $fifo_bottom
foreach fifo $fifos {
    place_sram $fifo $fifo_left $y N
    set y [expr {$y + [sram_height $fifo]}]
}

# ----------------------------------------------------------------------------
# Correction zone
# ----------------------------------------------------------------------------

# The flat-field tables take the south-west corner when the core is tall
# enough to keep a channel under the FIFO column, and start east of it
# otherwise.
set table_width  [sram_width [lindex $tables 0]]
set table_height [sram_height [lindex $tables 0]]
if {$fifo_bottom - ($core_bottom + $table_height) >= $channel} {
    set ffc_left $core_left
} else {
    set ffc_left $fifo_right
}

set x $ffc_left
foreach {west east} $tables {
    place_sram $west $x $core_bottom FN
    set x [expr {$x + $table_width + $channel}]
    place_sram $east $x $core_bottom N
    set x [expr {$x + $table_width}]
}
set ffc_right $x

# ----------------------------------------------------------------------------
# Encoder and blob zones
# ----------------------------------------------------------------------------

set weight      [lindex $weights 0]
set blob        [lindex $blobs 0]
set parent      [lindex $parent 0]
set run_width   [sram_width [lindex $runs 0]]
set blob_group  [expr {[sram_width $blob] + $channel + 2 * $run_width}]
set south_fixed [expr {$ffc_right - $core_left + [sram_width $weight] + $blob_group + 3 * $channel}]
set slack       [expr {$core_width - $south_fixed}]
if {$slack < 0} {
    error "floorplan: the south edge needs $south_fixed um of the $core_width um core"
}

# Spare width goes mostly to the MAC columns beside the weight pins.
set encoder_channel [expr {$channel + 0.50 * $slack}]
set merge_channel   [expr {$channel + 0.25 * $slack}]

set weight_left [expr {$ffc_right + $encoder_channel}]
place_sram $weight $weight_left $core_bottom N

set blob_left [expr {$weight_left + [sram_width $weight] + $channel}]
place_sram $blob $blob_left $core_bottom FN

# The parent table stands above the first run buffer, so that both face the
# blob table across the merge logic. Both have pins up to their corners, so
# they are kept a channel apart, rounded up to whole M4 tracks to keep the
# parent's pins on the track grid.
# The column's left edge is snapped before the widths are added, so the two
# run buffers stay back to back instead of a rounding step apart.
set column_left    [expr {round(($blob_left + [sram_width $blob] + $merge_channel) * 1000) / 1000.0}]
set run_height     [sram_height [lindex $runs 0]]
set column_channel [expr {$floorplan(m4_pitch) * ceil($channel / $floorplan(m4_pitch) - 1e-6)}]
set parent_bottom  [expr {$core_bottom + $run_height + $column_channel}]
set parent_top     [expr {$parent_bottom + [sram_height $parent]}]
place_sram [lindex $runs 0] $column_left $core_bottom N
place_sram $parent $column_left $parent_bottom N
place_sram [lindex $runs 1] [expr {$column_left + $run_width}] $core_bottom FN

# ----------------------------------------------------------------------------
# Row buffer zone
# ----------------------------------------------------------------------------

# Banks k and k+4 are read together, so they face each other across one
# channel, and the four pairs are centred on the north edge east of the FIFO
# column.
set bank_width  [sram_width [lindex $banks 0]]
set bank_height [sram_height [lindex $banks 0]]
set bank_row    [expr {4 * (2 * $bank_width + $channel)}]
set bank_first  [expr {$fifo_right + $channel}]
set bank_left   [expr {max($bank_first, $core_left + ($core_width - $bank_row) / 2)}]
set bank_bottom [expr {$core_top - $bank_height}]
if {$bank_left + $bank_row > $core_right} {
    error "floorplan: the bank row needs $bank_row um east of $bank_first um"
}
if {$bank_bottom - $parent_top < $channel} {
    error "floorplan: the parent table reaches $parent_top um, under the bank row at $bank_bottom um"
}

set x $bank_left
foreach pair {0 1 2 3} {
    place_sram [lindex $banks $pair] $x $bank_bottom FN
    set x [expr {$x + $bank_width + $channel}]
    place_sram [lindex $banks [expr {$pair + 4}]] $x $bank_bottom N
    set x [expr {$x + $bank_width}]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $floorplan(tap_distance) \
    -tapcell_master $floorplan(tap_cell) \
    -endcap_master $floorplan(tap_cell) \
    -halo_width_x $floorplan(row_halo) \
    -halo_width_y $floorplan(row_halo)

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

file mkdir build/floorplan
set report [open build/floorplan/floorplan.rpt w]
puts $report [format "%-22s %10.1f um2" "cell area"   $cell_area]
puts $report [format "%-22s %10.1f um2" "scan growth" $scan_area]
puts $report [format "%-22s %10.1f um2" "sram area"   $sram_area]
puts $report [format "%-22s %10.2f um"  "core width"  $core_width]
puts $report [format "%-22s %10.2f um"  "core height" $core_height]
puts $report [format "%-22s %10.2f um"  "south slack" $slack]
close $report

write_db  build/floorplan/floorplan.odb
write_def build/floorplan/floorplan.def
