# ============================================================================
# joint_inputs.tcl   The router's timer with and without joint gate inputs
# ============================================================================

# laypnr's timer by default times the inputs of a gate that carry one signal
# as switching together (set_joint_inputs 1), which the sign-off's timer does
# not. This session times the routed layout on the sign-off's parasitics
# under both settings and writes the endpoint reports of each, for one mode
# and corner, so that flow/joint_inputs.py can set them side by side.

source flow/settings.tcl

set corner $::env(JOINT_CORNER)
set mode   $::env(JOINT_MODE)
set prefix $::env(JOINT_DIR)/${mode}_$corner

set corner_tags [list $corner]
source flow/corners.tcl
source flow/lef.tcl

read_def $::env(JOINT_DEF)
read_spef $::env(JOINT_SPEF)

# As in the timing evidence, the schedule's ideal latencies are not read.
set ::clock_tree_built 1
read_sdc constraints/alnasl_dse_$mode.sdc
set_propagated_clock [all_clocks]

# Each report lists the 300 worst endpoints of every path group.
foreach joint {1 0} {
    set_joint_inputs $joint
    report_checks -path_delay max -group_path_count 300 -format end -digits 1 > ${prefix}_setup_joint$joint.rpt
    report_checks -path_delay min -group_path_count 300 -format end -digits 1 > ${prefix}_hold_joint$joint.rpt
    puts "joint_inputs: $mode $corner joint $joint setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}

# The worst setup path under each setting, with its input pins, so that the
# gates whose inputs share a signal can be read off.
foreach joint {1 0} {
    set_joint_inputs $joint
    report_checks -path_delay max -format full -fields {slew cap input_pin} -digits 1 > ${prefix}_worst_setup_joint$joint.rpt
}

# The delay calculation of each gate on the worst setup path that the path
# enters by a net on two or more of its inputs, under the default setting.
set_joint_inputs 1
set gates ${prefix}_shared_gates.rpt
close [open $gates w]
set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set previous ""
set shared 0
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$previous ne "" && $cell ne "" && [get_property $pin direction] eq "output"
        && [get_full_name $cell] eq [get_full_name [get_cells -quiet -of_objects $previous]]} {
        set net  [get_full_name [get_nets -of_objects $previous]]
        set nets {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            lappend nets [get_full_name [get_nets -of_objects $input]]
        }
        if {[llength [lsearch -all -exact $nets $net]] > 1} {
            set file [open $gates a]
            puts $file "[get_full_name $cell] ([get_property $cell ref_name]) inputs on nets $nets"
            close $file
            report_dcalc -from $previous -to $pin -max -digits 2 >> $gates
            incr shared
        }
    }
    set previous $pin
}
puts "joint_inputs: $mode $corner worst setup path [get_full_name [get_property $path endpoint]] enters $shared gates by a net on two of their inputs"
