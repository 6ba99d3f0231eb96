# usage: CORNER=SS MODEL=late.lib EARLY=early.lib SDC=LEVEL_model.sdc FLAT=model_SS.txt WORK=dir \
#        PLATFORM_DIR=... CELL=LEVEL NETLIST=6_final.v sta -exit scripts/views_check_model.tcl
#
# Times the block from its models against the port budgets, the late model for setup and the
# early one for hold, and fails where a data port's worst slack, or a port group's, lies more
# than the tolerance from the flat timing of the block (FLAT, the report of the session that
# wrote the model).
source [file join [file dirname [info script]] views_common.tcl]
set corner $::env(CORNER)
set tolerance 3.0
read_corner_libraries $corner
read_liberty -max $::env(MODEL)
read_liberty -min $::env(EARLY)
link_model_wrapper $::env(NETLIST) $::env(WORK) $corner
set flat [read_flat_report $::env(FLAT)]
apply_model_constraints $::env(SDC) [dict get $flat arrival]

proc compare {model block} {
    if {$model eq "none" || $block eq "none"} {
        return [list - [expr {$model ne $block ? "  FAIL: no path on one side" : ""}]]
    }
    set difference [format %.2f [expr {$model - $block}]]
    return [list $difference [expr {abs($difference) > $::tolerance ? "  FAIL: more than $::tolerance ps apart" : ""}]]
}

# worst slack of each port group, then of each data port
set faults 0
foreach {group selection} $port_groups {
    lassign $selection option ports
    foreach {check side} {setup max hold min} {
        set model [worst_slack_of $side $option [get_ports $ports]]
        set block [dict get $flat group $group $check]
        lassign [compare $model $block] difference verdict
        puts [format "%s %-8s %-5s model %9s  flat %9s  difference %6s%s" $corner $group $check $model $block $difference $verdict]
        if {$verdict ne ""} { incr faults }
    }
}
set ports 0
set worst 0.0
foreach entry [data_ports] {
    lassign $entry name option
    incr ports
    if {![dict exists $flat port $name]} {
        puts "$corner port $name: FAIL: no flat figure"
        incr faults
        continue
    }
    foreach {check side} {setup max hold min} {
        set model [worst_slack_of $side $option [get_ports $name]]
        set block [dict get $flat port $name $check]
        lassign [compare $model $block] difference verdict
        if {$difference ne "-" && abs($difference) > $worst} { set worst [expr {abs($difference)}] }
        if {$verdict ne ""} {
            puts [format "%s port %-20s %-5s model %9s  flat %9s  difference %6s%s" $corner $name $check $model $block $difference $verdict]
            incr faults
        }
    }
}
puts [format "%s: %d data ports, largest difference %.2f ps" $corner $ports $worst]
if {$faults} {
    puts "views_check_model: $corner: $faults of the port figures differ from the flat timing"
    exit 1
}
puts "views_check_model: $corner: every port group and data port within $tolerance ps of the flat timing"
