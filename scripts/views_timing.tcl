source [file join [file dirname [info script]] views_common.tcl]
set corner $::env(CORNER)
set mode $::env(MODE)
read_corner_libraries $corner
read_verilog $::env(NETLIST)
link_design $::env(CELL)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set channel [open $::env(REPORT) w]

# Worst slacks first: reading an arrival before the first timing update crashes this OpenSTA.
foreach {check side} {setup max hold min} {
    puts $channel "slack $mode $corner $check [worst_slack_of $side]"
}

# worst slack of each port group
foreach {group selection} $port_groups {
    lassign $selection option ports
    foreach {check side} {setup max hold min} {
        puts $channel "port $group $check [worst_slack_of $side $option [get_ports $ports]]"
    }
}

# clock arrival at the reference pins of the port budgets, late and early
set sdc [open $::env(SDC)]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $sdc]]]
close $sdc
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    puts $channel [list reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# the rising edge's transition at each clock pin: zero for an ideal edge, the driving cell's
# output transition into the pin's net where the constraints set one
foreach clock {clk_pix clk_reg} {
    puts $channel [format "pin_slew %s %s %.1f" $clock $corner [get_property [get_ports $clock] slew_max_rise]]
}

# clock insertion delay at the registers of each tree and at those on port paths; macros and
# clock gates are no registers here
set port_cells {}
foreach {option ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    foreach path [find_timing_paths $option $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        foreach end {startpoint endpoint} {
            dict set port_cells [get_full_name [get_cells -quiet -of_objects [get_property $path $end]]] 1
        }
    }
}
foreach clock {clk_pix clk_reg} {
    set all {}
    set at_ports {}
    set unclocked 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match {fakeram*} [get_property $cell ref_name]] || [string match {ICG*} [get_property $cell ref_name]]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        # with scan_en high, OpenSTA passes no clock through the clock gates
        if {$late eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
            incr unclocked
            continue
        }
        lappend all $late $early
        if {[dict exists $port_cells [get_full_name $cell]]} { lappend at_ports $late $early }
    }
    if {$unclocked} { puts $channel "unclocked $clock $corner $unclocked" }
    foreach {registers values} [list all $all ports $at_ports] {
        if {![llength $values]} continue
        set lates [lmap {late early} $values { set late }]
        set earlies [lmap {late early} $values { set early }]
        set mean [expr {([tcl::mathop::+ {*}$lates] + [tcl::mathop::+ {*}$earlies]) / [llength $values]}]
        set late_mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
        set early_mean [expr {[tcl::mathop::+ {*}$earlies] / [llength $earlies]}]
        puts $channel [format "insertion %s %s %s %d mean %.1f late %.1f to %.1f early %.1f to %.1f late_mean %.1f early_mean %.1f" \
            $clock $corner $registers [llength $lates] $mean [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
            [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$earlies] $late_mean $early_mean]
    }
}

# in the session that writes the model, the worst slack of each data port, which the model's
# arcs are then moved to (scripts/views_calibrate.tcl)
if {[info exists ::env(MODEL)]} {
    foreach line [port_slack_lines] { puts $channel $line }
}
close $channel

# write_timing_model sets the derates aside while it measures: this is the raw model
if {[info exists ::env(MODEL)]} {
    write_timing_model -library_name $::env(CELL)_$corner -cell_name $::env(CELL) $::env(MODEL)
}
