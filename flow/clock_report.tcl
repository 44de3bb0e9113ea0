# ============================================================================
# clock_report.tcl   Insertion and spread of each clock at its registers
# ============================================================================

# Arrivals are midway between early and late, as the port budgets count
# them. Clock gates are left out, and SRAM clock pins count as registers.
proc report_clock_arrivals {file} {
    set report [open $file w]
    puts $report [format "%-10s %-12s %7s %9s %9s %9s %9s" clock scene registers min mean max spread]
    foreach clock {core_clk px_clk fab_clk ring_clk} {
        dict for {scene pins} [::clock_arrival::sinks $clock] {
            set times [lsort -real [dict values $pins]]
            set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $report [format "%-10s %-12s %7d %9.1f %9.1f %9.1f %9.1f" $clock $scene [llength $times] \
                              [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
        }
    }
    close $report
}
