# ============================================================================
# views.tcl   Abstract and timing views of the routed block
# ============================================================================

source flow/settings.tcl

set view     $::env(VIEW)
set view_dir $::env(VIEW_DIR)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
    read_db $::env(VIEW_ODB)
    write_abstract_lef -bloat_occupied_layers $view_dir/alnasl_dse.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, because with both loaded
# the fast view takes the slow corner's clock to output.
set corner      $::env(VIEW_CORNER)
set corner_tags [dict get {slow SS typical TT fast FF} $corner]
source flow/corners.tcl

read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_sdc $::env(VIEW_SCHEDULE)
read_spef $::env(VIEW_SPEF)

set model $view_dir/alnasl_dse_$corner.lib
write_timing_model -library_name alnasl_dse_$corner -cell_name alnasl_dse $model
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Derates on clock to output
# ----------------------------------------------------------------------------

# The writer derates the setup, hold, period and pulse width arcs but leaves
# clock to output nominal. Those tables are scaled here by the design-wide
# derate of the SDC, late in the plain groups and early in those with an
# sdf_cond, which is exact while every cell and wire on such a path has it.
set derates [dict create]
set sdc [open $::env(VIEW_SDC)]
foreach line [split [read $sdc] \n] {
    if {[regexp {^set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind factor]} {
        dict set derates $side $kind $factor
    }
}
close $sdc
foreach side {early late} {
    if {![dict exists $derates $side cell] || ![dict exists $derates $side net]
        || [dict get $derates $side cell] != [dict get $derates $side net]} {
        error "views: the SDC needs one design-wide $side derate for cells and wires"
    }
}

# The SRAMs carry a derate of their own, which one factor would miss.
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    if {[get_property $cell ref_name] in $libraries(srams)} {
        error "views: an output is launched by [get_full_name $cell], which has its own derate"
    }
}

proc scale_values {line factor} {
    if {![regexp {^([^"]*")([^"]*)(".*)$} $line -> head numbers tail]} {
        error "views: no values in '$line'"
    }
    set scaled {}
    foreach number [split $numbers ,] {
        set value [format %.2f [expr {$number * $factor}]]
        lappend scaled [regsub {^-0$} [regsub {\.?0+$} $value {}] 0]
    }
    return $head[join $scaled ,]$tail
}

set file [open $model]
set lines [split [string trimright [read $file] \n] \n]
close $file

# Each timing group is held until it closes, when its type and sdf_cond are
# known. The library's empty comment states the convention.
set out    {}
set group  {}
set depth  0
set scaled 0
foreach line $lines {
    if {$depth == 0 && ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        lappend out [regsub {^(\s*comment\s*:\s*)"";} $line {\1"every arc carries the block's derates and no clock uncertainty";}]
        continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
        continue
    }
    set text [join $group \n]
    if {[regexp {timing_type\s*:\s*(rising|falling)_edge\s*;} $text]} {
        set factor [dict get $derates [expr {[string match *sdf_cond* $text] ? "early" : "late"}] cell]
        if {[regexp -all {cell_(rise|fall)\s*\(} $text] != 2} {
            error "views: a clock-to-output group of $model lacks a delay table"
        }
        set table ""
        foreach member $group {
            if {[regexp {^\s*(\w+)\s*\(\s*\w*\s*\)\s*\{(.*)$} $member -> table rest]} {
                if {[string match *values* $rest]} {
                    error "views: a table of one line in $model"
                }
            } elseif {[regexp {^\s*\}} $member]} {
                set table ""
            } elseif {$table in {cell_rise cell_fall}} {
                set member [scale_values $member $factor]
            }
            lappend out $member
        }
        incr scaled
    } else {
        lappend out {*}$group
    }
    set group {}
}
if {$depth != 0 || $scaled == 0} {
    error "views: $model ends inside a group or has no clock to output"
}

set file [open $model w]
puts $file [join $out \n]
close $file
puts "views: $scaled clock-to-output groups scaled by [dict get $derates late cell] late and [dict get $derates early cell] early"
