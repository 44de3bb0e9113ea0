# ============================================================================
# scan_stitch.tcl   Scan chains stitched by location after global placement
# ============================================================================

source flow/settings.tcl

read_db build/place/global.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# The clock root of a flop is the first cell behind its clock pin that is no
# buffer, inverter or clock gate, so each test clock mux names one domain.
proc clock_domain {flop} {
    set iterm [$flop findITerm CLK]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source [driver $net]
        if {$source eq ""} {
            return ""
        }
        set inst [$source getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set iterm [$inst findITerm CLK]
        } elseif {[is_repeater $inst]} {
            set iterm [$inst findITerm A]
        } else {
            return [$inst getName]
        }
    }
}

# The flop that drives a net through buffers and inverters, if any.
proc source_flop {net} {
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq ""} {
            return ""
        }
        set inst [$source getInst]
        if {[is_flop $inst] || [[$inst getMaster] isSequential]} {
            return $inst
        }
        if {![is_repeater $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        lappend flops $inst
        set domain($inst) [clock_domain $inst]
    }
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# A first stage takes a flop of another domain and drives one flop of its
# own. That second stage follows it in the chain and takes its scan input
# from its own data net, so the first stage drives nothing but the second.
set second_stages {}
foreach flop $flops {
    set from [source_flop [[$flop findITerm D] getNet]]
    if {$from eq "" || [info exists domain($from)] && $domain($from) eq $domain($flop)} {
        continue
    }
    set loads {}
    foreach iterm [[output_net $flop] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set followers {}
    foreach flop_load $flops {
        if {[source_flop [[$flop_load findITerm D] getNet]] eq $flop} {
            lappend followers $flop_load
        }
    }
    if {[llength $followers] == 1 && [llength $loads] == 1} {
        set follower($flop) [lindex $followers 0]
        lappend second_stages [lindex $followers 0]
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Units are single flops or synchronizer pairs, which stay together.
set units {}
foreach flop $flops {
    if {$flop in $second_stages} {
        continue
    }
    set unit [list $flop]
    if {[info exists follower($flop)]} {
        lappend unit $follower($flop)
    }
    dict lappend units $domain($flop) $unit
}

# Every domain gets one chain, and the rest go by flop count.
set total 0
dict for {name members} $units {
    set count($name) [llength [concat {*}$members]]
    set total [expr {$total + $count($name)}]
}
set spare [expr {$scan(chains) - [dict size $units]}]
set assigned 0
dict for {name members} $units {
    set chains($name) [expr {1 + int(floor($spare * double($count($name)) / $total))}]
    incr assigned $chains($name)
}
set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [array get count]] 0]
incr chains($largest) [expr {$scan(chains) - $assigned}]

# Each domain is cut into vertical slices of equal flop count, and each slice
# runs south to north.
set ordered {}
dict for {name members} $units {
    set sorted [lsort -integer -index 0 [lmap unit $members { list [lindex [location [lindex $unit 0]] 0] $unit }]]
    set per_chain [expr {double($count($name)) / $chains($name)}]
    set slice {}
    set filled 0
    set index 0
    foreach entry $sorted {
        lassign $entry x unit
        lappend slice $unit
        incr filled [llength $unit]
        if {$filled >= ($index + 1) * $per_chain - 0.5 && $index < $chains($name) - 1} {
            lappend ordered $slice
            set slice {}
            incr index
        }
    }
    lappend ordered $slice
}

set chain_list {}
foreach slice $ordered {
    set by_height [lsort -integer -index 0 [lmap unit $slice { list [lindex [location [lindex $unit 0]] 1] $unit }]]
    set chain {}
    foreach entry $by_height {
        lappend chain {*}[lindex $entry 1]
    }
    set start [lindex [location [lindex $chain 0]] 0]
    lappend chain_list [list $start $chain]
}
set chain_list [lmap entry [lsort -integer -index 0 $chain_list] { lindex $entry 1 }]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set test_mode [[$block findBTerm test_mode] getNet]
set and_master [$db findMaster $scan(output_gate)]

set index 0
foreach chain $chain_list {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }

    foreach flop $chain {
        if {$flop in $second_stages} {
            [$flop findITerm SI] connect [[$flop findITerm D] getNet]
        } else {
            [$flop findITerm SI] connect $previous
        }
        set previous [output_net $flop]
    }

    # The RTL ties each scan output low, so its driver gives way to a gate
    # that keeps the port low outside test mode.
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    set old [driver $scan_out]
    if {$old ne ""} {
        $old disconnect
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $scan_out
    lassign [location [lindex $chain end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    puts [format "scan_stitch: chain %2d  %-34s %5d flops" $index $domain([lindex $chain 0]) [llength $chain]]
    incr index
}

# Buffers and ties whose only load was a scan output go.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|TIE)} $master]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [location [$iterm getInst]] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Loads are grouped by columns and then by height, each group behind one
# buffer, level by level until the port drives few enough.
proc buffer_level {loads fanout master level} {
    set block [ord::get_db_block]
    set groups [expr {int(ceil(double([llength $loads]) / $fanout))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set by_x [lsort -integer -index 0 [lmap iterm $loads { list [lindex [location [$iterm getInst]] 0] $iterm }]]
    set per_column [expr {int(ceil(double([llength $by_x]) / $columns))}]
    set inputs {}
    set number 0
    for {set start 0} {$start < [llength $by_x]} {incr start $per_column} {
        set column [lrange $by_x $start [expr {$start + $per_column - 1}]]
        set by_y [lsort -integer -index 0 [lmap entry $column { list [lindex [location [[lindex $entry 1] getInst]] 1] [lindex $entry 1] }]]
        for {set first 0} {$first < [llength $by_y]} {incr first $fanout} {
            set group [lmap entry [lrange $by_y $first [expr {$first + $fanout - 1}]] { lindex $entry 1 }]
            set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$number"]
            set net [odb::dbNet_create $block "scan_en_tree_${level}_$number"]
            [$buffer findITerm Y] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            lassign [centroid $group] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
            incr number
        }
    }
    return $inputs
}

# Repeaters on scan_en give way to the planned tree.
proc tree_sinks {net {inverted 0}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master -> kind]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend sinks {*}[tree_sinks $next [expr {$inverted ^ ($kind eq "INV")}]]
                odb::dbNet_destroy $next
            }
            odb::dbInst_destroy $inst
        } elseif {$inverted} {
            error "scan_stitch: [$inst getName] takes scan_en inverted"
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set scan_en [[$block findBTerm scan_en] getNet]
$scan_en setDoNotTouch 0
set loads [tree_sinks $scan_en]
foreach iterm $loads {
    $iterm connect $scan_en
}
set sink_count [llength $loads]

set buffer_master [$db findMaster $scan(buffer)]
set level 0
while {[llength $loads] > $scan(enable_fanout)} {
    set loads [buffer_level $loads $scan(enable_fanout) $buffer_master $level]
    incr level
}
foreach iterm $loads {
    $iterm connect $scan_en
}
puts "scan_stitch: scan_en tree of $level levels for $sink_count loads"

puts "scan_stitch: [llength $second_stages] synchronizer pairs kept together"

global_connect

write_db  build/scan/stitched.odb
write_def build/scan/stitched.def
