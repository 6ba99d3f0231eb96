source [file join [file dirname [info script]] views_common.tcl]
set corner $::env(CORNER)
set tolerance 3.0
read_corner_libraries $corner
read_liberty $::env(MODEL)

# one instance of the model, with every port of the block straight to a port of the same name
set channel [open $::env(NETLIST)]
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} [read $channel]]
close $channel
set names {}
foreach declaration $declarations { lappend names [lindex [string trimright $declaration ";"] end] }
set wrapper [file join $::env(WORK) model_$corner.v]
set channel [open $wrapper w]
puts $channel "module remosaic_model ([join $names {, }]);"
foreach declaration $declarations { puts $channel $declaration }
puts $channel "remosaic block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design remosaic_model

# Clock arrival at the reference pins, from the flat run. The model's arcs count from the edge
# at its clock pins, so each budget moves by the arrival at the pin that it was counted from.
set flat {}
set channel [open $::env(FLAT)]
foreach line [split [read $channel] \n] {
    switch [lindex $line 0] {
        reference { dict set arrival [lindex $line 1] [list max [lindex $line 2] min [lindex $line 3]] }
        port { dict set flat [lindex $line 1] [lindex $line 2] [lindex $line 3] }
    }
}
close $channel

# The same port constraints. The derates are inside the model's arcs already, and the clocks
# stay propagated: with ideal clocks OpenSTA takes the model's clock tree delay off every check.
set channel [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
foreach command [split $text \n] {
    set command [string trim $command]
    if {$command eq "" || [string match #* $command]} continue
    switch [lindex [split $command] 0] {
        current_design - set_timing_derate {}
        create_clock - set_propagated_clock - set_clock_uncertainty - set_driving_cell - set_load - set_case_analysis -
        set_max_delay - set_false_path { eval $command }
        set_input_delay - set_output_delay {
            if {![regexp {^(set_\w+_delay) (\S+) (-clock \[get_clocks \{\w+\}\])((?: -\w+)*)(?: -reference_pin \[get_pins \{([^\}]+)\}\])? (\[get_ports \{[^\}]+\}\])$} \
                    $command -> name delay clock options pin ports]} {
                error "views_check_model: unexpected constraint: $command"
            }
            if {$pin ne ""} {
                set shift [dict get $arrival $pin [expr {"-min" in $options ? "min" : "max"}]]
                set delay [expr {$name eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
            }
            eval $name $delay $clock $options $ports
        }
        default { error "views_check_model: unexpected command: $command" }
    }
}

# worst slack of each port group against the flat run
set faults 0
foreach {group selection} $port_groups {
    lassign $selection option ports
    foreach {check side} {setup max hold min} {
        set model [worst_slack_of $side $option [get_ports $ports]]
        set block [dict get $flat $group $check]
        set difference -
        set verdict ""
        if {$model eq "none" || $block eq "none"} {
            if {$model ne $block} { set verdict "  FAIL: no path on one side" }
        } else {
            set difference [format %.2f [expr {$model - $block}]]
            if {abs($difference) > $tolerance} { set verdict "  FAIL: more than $tolerance ps apart" }
        }
        puts [format "%s %-8s %-5s model %9s  flat %9s  difference %6s%s" $corner $group $check $model $block $difference $verdict]
        if {$verdict ne ""} { incr faults }
    }
}
if {$faults} {
    puts "views_check_model: $corner: $faults of the port figures differ from the flat timing"
    exit 1
}
puts "views_check_model: $corner: every port group within $tolerance ps of the flat timing"
