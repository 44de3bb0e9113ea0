# ============================================================================
# eco_hold.tcl   Hold ECO on the routed 1.0 layout
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source flow/eco_settings.tcl

set start_odb $::env(ECO_START)
set out_odb   $::env(ECO_OUT)
set round     $::env(ECO_ROUND)
set out_dir   [file dirname $out_odb]

read_db $start_odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl

set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
set_global_routing_layer_adjustment $route(signal_layers) $route(layer_adjustment)

# The kit gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance $grid(m8_resistance)
set_layer_rc -layer M9 -resistance $grid(m9_resistance)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc report_slack {label} {
    foreach scene $::scenes {
        puts [format "eco: %-8s %-10s setup %7.1f ps  hold %7.1f ps" $label $scene \
                  [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
}

# Worst hold slack of each endpoint under the margin, over every scene
proc short_endpoints {margin} {
    set endpoints [dict create]
    foreach scene $::scenes {
        foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 10000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            set name  [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
                dict set endpoints $name $slack
            }
        }
    }
    return $endpoints
}

# Each endpoint gets a chain of delay buffers in front of its pin, as many
# as its shortfall needs, beside the pin. A macro's pins lie on one side
# edge, so their buffers go into the rows outside that edge. A pin whose setup
# slack could not pay for the chain is left as it is and named in the log.
proc buffer_endpoints {endpoints round} {
    global eco
    set added 0
    dict for {name slack} $endpoints {
        set pin   [get_pins $name]
        set count [expr {int(ceil(($eco(hold_margin) - $slack) / $eco(buffer_delay)))}]
        set setup [get_property $pin slack_max]
        if {$setup < $eco(setup_margin) + $count * $eco(buffer_setup_cost)} {
            puts [format "eco: round %d skipped %s, hold %.1f ps, setup %.1f ps" $round $name $slack $setup]
            continue
        }

        set iterm [[ord::get_db_block] findITerm $name]
        set inst  [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$x < ([$box xMin] + [$box xMax]) / 2} {
                set x [expr {[$box xMin] - $eco(macro_offset) * 1000}]
            } else {
                set x [expr {[$box xMax] + $eco(macro_offset) * 1000}]
            }
        }
        set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]

        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -load_pins $pin -buffer_cell $eco(buffer_cell) -location $location \
                -buffer_name eco_hold_${round}_ -net_name eco_hold_net_${round}_
        }
        puts [format "eco: round %d %d buffers before %s, hold %.1f ps, setup %.1f ps" \
                  $round $count $name $slack $setup]
        incr added $count
    }
    return $added
}

# The wires of every net that touches a cell added in this round are taken
# out, so that the router joins them afresh. All other wires stay.
proc clear_changed_nets {cells} {
    set nets [dict create]
    foreach inst $cells {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $nets]
}

# ----------------------------------------------------------------------------
# Start of the round
# ----------------------------------------------------------------------------

# The fill is taken out to free the rows beside the macros, and put back
# once every round is routed.
remove_fillers

set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# The layout is timed on extracted wires with the kit's via resistances,
# which the 1.0 layout's own reports leave out. Extraction drops the
# router's patches, so this round's database is written before any.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_slack "round $round"
foreach scene $scenes {
    report_checks -path_delay min -scene $scene -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout cap slew input_pin} -digits 1 > $out_dir/round_${round}_hold_$scene.rpt
}

set endpoints [short_endpoints $eco(hold_margin)]
puts "eco: round $round, [dict size $endpoints] endpoints under $eco(hold_margin) ps of hold"
if {[dict size $endpoints] == 0} {
    write_db $out_odb
    exit
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Only the cells of this round may move in legalization.
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -guide_file $out_dir/round_$round.guide
global_route -start_incremental
set count [buffer_endpoints $endpoints $round]
detailed_placement
global_route -end_incremental

set added_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $start_status [$inst getName]]
    } else {
        $inst setPlacementStatus PLACED
        lappend added_cells $inst
    }
}
puts "eco: round $round, $count buffers, [clear_changed_nets $added_cells] nets rerouted"

set added_report [open $out_dir/round_$round.cells w]
foreach inst $added_cells {
    set box [$inst getBBox]
    puts $added_report [format "%-24s %-20s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
                            [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $added_report

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out_dir/round_$round.drc \
    -bottom_routing_layer $route(bottom_layer) \
    -top_routing_layer $route(top_layer) \
    -verbose 1

write_db $out_odb
