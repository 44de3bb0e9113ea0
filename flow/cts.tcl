# ============================================================================
# cts.tcl   Clock trees, SRAM clock schedule and repair at two corners
# ============================================================================

source flow/settings.tcl
source flow/backend_settings.tcl
source flow/corners.tcl
source flow/clock_report.tcl

read_db build/place/placed.odb
read_modes
source $platform_dir/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set_dont_use $libraries(dont_use)
set_routing_layers -signal $place(signal_layers) -clock $cts(clock_layers)

# The platform's clock wire value is that of a thin layer, and the trees are
# routed on M5 and above.
set_wire_rc -clock -layer $cts(wire_layer)

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc to_dbu {value} {
    expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Root cells
# ----------------------------------------------------------------------------

set core  [$block getCoreArea]
set die   [$block getDieArea]
set row   [to_dbu $floorplan(row_height)]
set inset [to_dbu $cts(mux_inset)]

# Each test mux stands just inside the core beside its clock port.
set mux_ports {core core_clk px px_clk fab fab_clk ring ring_clk}
foreach {name port} $mux_ports {
    set mux [$block findInst "u_clock_reset.u_mux_$name.u_cell"]
    $mux swapMaster [$db findMaster $cts(mux_cell)]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $row - $inset, ([$box yMin] + [$box yMax]) / 2))}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
}

# The three root gates sit side by side at the die centre, encode in the
# middle because it has the most sinks.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set step     [to_dbu $cts(gate_spacing)]
foreach {name offset} {front -1 encode 0 blob 1} {
    set gate [$block findInst "u_clock_reset.u_gate_$name.u_cell"]
    $gate swapMaster [$db findMaster $cts(gate_cell)]
    $gate setLocation [expr {$centre_x + $offset * $step}] $centre_y
    $gate setPlacementStatus PLACED
}

# The root buffer drives the trunk from the core mux to the gates.
set core_mux  [$block findInst u_clock_reset.u_mux_core.u_cell]
set root_net  [[$core_mux findITerm Y] getNet]
lassign [$core_mux getLocation] mux_x mux_y
set root_inst [insert_buffer -buffer_cell $cts(root_buffer) -net [$root_net getName] \
                     -location [list [microns $mux_x] [microns [expr {$mux_y + $row}]]] \
                     -buffer_name core_root_buffer -net_name core_root_clk]
set root_buffer [get_full_name $root_inst]

detailed_placement
foreach {name port} $mux_ports {
    [$block findInst "u_clock_reset.u_mux_$name.u_cell"] setPlacementStatus FIRM
}
foreach name {front encode blob} {
    [$block findInst "u_clock_reset.u_gate_$name.u_cell"] setPlacementStatus FIRM
}
[$block findInst $root_buffer] setPlacementStatus FIRM
set_dont_touch [get_cells [list $root_buffer u_clock_reset.u_mux_*.u_cell u_clock_reset.u_gate_*.u_cell]]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# far from their flops. Their pins are taken off before the tree is built and
# joined to the register tree of their branch afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
            lappend sram_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the clock nets"

# Nets that a clock net reaches through buffers alone, so that no leaf gate
# comes between a branch and its SRAMs.
proc buffer_cone {net} {
    set cone [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend cone {*}[buffer_cone $output]
            }
        }
    }
    return $cone
}

proc leaf_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc net_distance {net x y} {
    set nearest -1
    foreach iterm [$net getITerms] {
        lassign [pin_centre $iterm] pin_x pin_y
        set d [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest < 0 || $d < $nearest} {
            set nearest $d
        }
    }
    return $nearest
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $cts(root_buffer) \
    -buf_list $cts(buffers) \
    -max_skew $cts(max_skew) \
    -apply_ndr none

# Each SRAM pin gets a buffer of its own, fed from the net that feeds the
# nearest leaf buffer of its branch. Hung on the leaf net itself, the SRAM
# pin and its wire slowed every flop on that leaf by up to 80 ps. The buffer
# stands beside that net's driver and drives the wire to the SRAM, because
# eight row-buffer banks with their buffers beside them put 36 fF on one
# feeding net, whose 84 ps slew made its SRAMs and flops the latest sinks.
set sram_index 0
foreach entry $sram_pins {
    lassign $entry iterm net
    lassign [pin_centre $iterm] pin_x pin_y
    set best     $net
    set distance -1
    foreach candidate [buffer_cone $net] {
        if {![leaf_net $candidate]} {
            continue
        }
        set d [net_distance $candidate $pin_x $pin_y]
        if {$distance < 0 || $d < $distance} {
            set best     $candidate
            set distance $d
        }
    }
    set driver [$best getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set best [[[$driver getInst] findITerm A] getNet]
    }
    $iterm connect $best
    set feeder [$best getFirstOutput]
    if {$feeder ne "NULL"} {
        lassign [pin_centre $feeder] pin_x pin_y
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $cts(sram_buffer) -load_pins [get_pins $pin_name] \
        -location [list [microns $pin_x] [microns $pin_y]] \
        -buffer_name sram_clock_buffer_$sram_index -net_name sram_clock_$sram_index
    puts [format "cts: %-36s %-5s fed from %-30s %6.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [microns $distance]]
    incr sram_index
}
detailed_placement

# ----------------------------------------------------------------------------
# Non-default rule
# ----------------------------------------------------------------------------

# Trunk and branch nets of the trees take double width and spacing on their
# layers; nets into registers keep the default rule so that pins stay open.
create_ndr -name clock_double -width [list $cts(ndr_layers) *2] -spacing [list $cts(ndr_layers) *2]
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set into_registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                set into_registers 1
                break
            }
        }
    }
    if {!$into_registers} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr ruled
    }
}
puts "cts: $ruled trunk and branch nets on the double rule"

# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc worst_slack {pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return 1000.0
    }
    return $worst
}

proc clock_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    get_property $pin arrival_max_rise
}

# Read slack is the worst at the data outputs, write slack the worst at the
# address, data and enable inputs.
set slacks [open build/cts/sram_slack.tsv w]
puts $slacks "pin\tread_slack\twrite_slack"
foreach entry $sram_pins {
    lassign $entry iterm
    if {[[$iterm getMTerm] getName] eq "wclk"} {
        continue
    }
    set cell    [get_cells [[$iterm getInst] getName]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs  {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![regexp {clk$} [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    puts $slacks [format "%s/%s\t%.1f\t%.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                      [worst_slack $outputs] [worst_slack $inputs]]
}
close $slacks

exec python3 flow/schedule.py plan build/cts/sram_slack.tsv build/cts/plan.tsv

# Each planned pin moves up its branch, one buffer at a time, while the
# advance stays within the plan.
set realized [open build/cts/realized.tsv w]
puts $realized "pin\toffset\tnet"
set plan [open build/cts/plan.tsv]
gets $plan
while {[gets $plan line] >= 0} {
    lassign [split $line "\t"] pin_name planned
    lassign [split $pin_name /] inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set start [clock_arrival $iterm]
    set net   [$iterm getNet]
    set kept  $net
    set gain  0.0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        set advance [expr {$start - [clock_arrival $iterm]}]
        if {$advance > $planned || $advance > $cts(schedule_limit)} {
            break
        }
        set kept $net
        set gain $advance
    }
    $iterm disconnect
    $iterm connect $kept
    puts $realized [format "%s\t%.1f\t%s" $pin_name [expr {-$gain}] [$kept getName]]
}
close $plan
close $realized
estimate_parasitics -placement

exec python3 flow/schedule.py write build/cts/realized.tsv build/cts/plan.tsv build/cts/schedule.sdc

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

read_modes
estimate_parasitics -placement

repair_design
repair_timing -setup -hold -hold_margin $cts(hold_margin)

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  build/cts/cts.odb
write_def build/cts/cts.def

estimate_parasitics -placement
report_clock_latency -digits 1 > build/cts/latency.rpt
report_clock_skew -digits 1 > build/cts/skew.rpt
report_clock_arrivals build/cts/clock_arrivals.rpt
foreach scene $scenes {
    report_checks -path_delay max -scene $scene -group_path_count 10 \
        -fields {fanout cap slew input_pin} -digits 1 > build/cts/setup_$scene.rpt
    report_checks -path_delay min -scene $scene -group_path_count 10 \
        -fields {fanout cap slew input_pin} -digits 1 > build/cts/hold_$scene.rpt
}

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
