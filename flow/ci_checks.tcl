# ============================================================================
# ci_checks.tcl   Constraint, SRAM and supply checks of the placed chains
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db build/scan/stitched.odb

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query of the constraints must find something.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list original_QUERY {*}$args]]
        if {$found eq "" && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc constraints/alnasl_dse_func.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename original_$query $query
}
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

source $platform_dir/setRC.tcl
estimate_parasitics -placement

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
foreach line [split $unconstrained "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
        lappend failures "unconstrained endpoint: $endpoint"
    }
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}

foreach sram $srams {
    set name [$sram getName]
    set box  [$sram getBBox]
    if {[$sram getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "SRAM not fixed: $name [$sram getPlacementStatus]"
    }
    if {[$sram getOrient] ni {R0 MY MX R180}} {
        lappend failures "SRAM turned: $name [$sram getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "SRAM outside the core: $name"
    }
}

for {set first 0} {$first < [llength $srams]} {incr first} {
    set a [[lindex $srams $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $srams]} {incr second} {
        set b [[lindex $srams $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "SRAMs overlap: [[lindex $srams $first] getName] [[lindex $srams $second] getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set supplies {POWER VDD GROUND VSS}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {![dict exists $supplies $type]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $supplies $type]} {
            lappend failures "supply pin not on [dict get $supplies $type]: [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# Cells are not yet in rows, so the grid is checked on its own shapes.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net grid: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure [lrange $failures 0 49] {
    puts "ci_checks: $failure"
}
if {[llength $failures]} {
    puts "ci_checks: FAIL, [llength $failures] faults"
    exit 1
}
puts "ci_checks: PASS, [llength $srams] SRAMs, constraints and supplies clean"
