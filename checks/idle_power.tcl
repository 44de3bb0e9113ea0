# ============================================================================
# idle_power.tcl   Idle against full-load power of the standard cells
# ============================================================================

source flow/settings.tcl

set limit_percent 15.0

set layout_def $::env(POWER_LAYOUT)
set spef       $::env(POWER_SPEF)
set activity(idle)     $::env(POWER_IDLE)
set activity(workload) $::env(POWER_WORKLOAD)

foreach input [list $layout_def $activity(idle) $activity(workload)] {
    if {![file exists $input]} {
        puts "idle_power: FAIL $input is missing"
        exit 1
    }
}

# The sign-off power check works at the typical corner, and so does this one.
set libraries(corner) TT
source flow/libraries.tcl
source flow/lef.tcl

read_def $layout_def
read_sdc constraints/alnasl_dse_func.sdc
set_propagated_clock [all_clocks]

if {$spef ne "" && [file exists $spef]} {
    read_spef $spef
    puts "idle_power: extracted parasitics from $spef"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "idle_power: note: no extracted parasitics, wires estimated from the placement"
}
puts "idle_power: corner $libraries(corner), layout $layout_def"

# ----------------------------------------------------------------------------
# Power of each run
# ----------------------------------------------------------------------------

proc group_total {report group} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> value]} {
        puts "idle_power: FAIL the power report has no $group line"
        exit 1
    }
    return $value
}

foreach run {idle workload} {
    read_saif -scope alnasl_dse_tb/dut $activity($run)
    set file build/checks/power/$run.rpt
    report_power -digits 6 > $file
    set report [read [open $file]]
    set total [group_total $report Total]
    set macro [group_total $report Macro]
    set pad   [group_total $report Pad]
    set cells($run) [expr {$total - $macro - $pad}]
    puts [format "idle_power: %-8s standard cells %8.3f mW, SRAMs %8.3f mW, from %s" \
              $run [expr {1000 * $cells($run)}] [expr {1000 * $macro}] $activity($run)]
}

if {$cells(workload) <= 0} {
    puts "idle_power: FAIL the workload shows no standard-cell power"
    exit 1
}
set percent [expr {100.0 * $cells(idle) / $cells(workload)}]
if {$percent > $limit_percent} {
    puts [format "idle_power: FAIL idle standard-cell power is %.1f%% of full load, over %.0f%%" $percent $limit_percent]
    exit 1
}
puts [format "idle_power: PASS idle standard-cell power is %.1f%% of full load" $percent]
