# ============================================================================
# scan_swap.tcl   Replacement of flops by their scan twins
# ============================================================================

source flow/settings.tcl

read_db build/grid/grid.odb

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan twins have two more pins, so each flop is rebuilt under its own
# name. The scan inputs stay open until the chains are stitched after
# placement, while every scan enable joins scan_en at once.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    foreach {pattern twin} $floorplan(scan_twins) {
        if {![regsub $pattern $master_name $twin twin_name]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_en
        incr swapped
    }
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the leaf clock gates low, and in shift
# mode scan_en must open them.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || $net eq $scan_en} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            $test_enable disconnect
            $test_enable connect $scan_en
            incr opened
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
        lappend unswapped "[$inst getName] [$master getName]"
    }
}

puts "scan_swap: $swapped flops swapped, [llength $unswapped] flops without a scan twin"
puts "scan_swap: $opened clock gates opened by scan_en"
foreach line $unswapped {
    puts "scan_swap: kept $line"
}

write_db  build/scan/swapped.odb
write_def build/scan/swapped.def
