# standard cells in every threshold flavour at one process corner, and the macros, whose
# Liberty is typical only
proc read_corner_libraries {process {corner ""}} {
    set libraries [file join $::env(PLATFORM_DIR) lib NLDM]
    set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach flavour {RVT LVT SLVT} {
        foreach {part issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty {*}$option [file join $libraries asap7sc7p5t_${part}_${flavour}_${process}_nldm_$issue]
        }
    }
    read_liberty {*}$option [file join $libraries fakeram7_2048x39.lib]
    read_liberty {*}$option [file join $libraries fakeram_256x128.lib]
}

# port groups whose worst slacks the model must reproduce, each with the side of the path it starts or ends
set port_groups {
    pix_in {-from {pix_in_*}}
    pix_out {-to {pix_out_*}}
    reg_in {-from {reg_req reg_write reg_addr[*] reg_wdata[*]}}
    reg_out {-to {reg_ack reg_rdata[*]}}
    scan_in {-from {scan_in[*]}}
    scan_out {-to {scan_out[*]}}
}

# worst slack of the paths that the options select, or "none"
proc worst_slack_of {side args} {
    set paths [find_timing_paths {*}$args -path_delay $side -sort_by_slack]
    if {![llength $paths]} { return none }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

# every port of the port groups, each as {name option}: inputs are the start of their paths
# (-from), outputs the end (-to)
proc data_ports {} {
    set ports {}
    foreach {group selection} $::port_groups {
        lassign $selection option patterns
        foreach port [get_ports $patterns] { lappend ports [list [get_full_name $port] $option] }
    }
    return $ports
}

# the worst setup and hold slack of each data port, as lines 'portslack NAME SETUP HOLD'
proc port_slack_lines {} {
    set lines {}
    foreach entry [data_ports] {
        lassign $entry name option
        set port [get_ports $name]
        lappend lines [list portslack $name [worst_slack_of max $option $port] [worst_slack_of min $option $port]]
    }
    return $lines
}

# figures of a views_timing.tcl report: reference arrivals, group slacks and port slacks
proc read_flat_report {path} {
    set flat [dict create arrival {} group {} port {}]
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        switch [lindex $line 0] {
            reference { dict set flat arrival [lindex $line 1] [list max [lindex $line 2] min [lindex $line 3]] }
            port { dict set flat group [lindex $line 1] [lindex $line 2] [lindex $line 3] }
            portslack { dict set flat port [lindex $line 1] [list setup [lindex $line 2] hold [lindex $line 3]] }
        }
    }
    close $channel
    return $flat
}

# A top with one instance of the model and every port of the block straight to a port of the
# same name, linked; its Verilog is written into WORK.
proc link_model_wrapper {netlist work corner} {
    set channel [open $netlist]
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} [read $channel]]
    close $channel
    set names {}
    foreach declaration $declarations { lappend names [lindex [string trimright $declaration ";"] end] }
    set wrapper [file join $work model_$corner.v]
    set channel [open $wrapper w]
    puts $channel "module $::env(CELL)_model ([join $names {, }]);"
    foreach declaration $declarations { puts $channel $declaration }
    puts $channel "$::env(CELL) block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design $::env(CELL)_model
}

# The block's port constraints on the model's top. The model's arcs count from the edge at its
# clock pins, so each budget that counts from a reference register moves by the flat run's clock
# arrival there. The derates are left out: the models carry the flat timing's derated figures.
# The clocks stay propagated: with ideal clocks OpenSTA takes the model's clock tree delay off
# every check.
proc apply_model_constraints {sdc arrival} {
    set channel [open $sdc]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    foreach command [split $text \n] {
        set command [string trim $command]
        if {$command eq "" || [string match #* $command]} continue
        switch [lindex [split $command] 0] {
            current_design - set_timing_derate {}
            create_clock - set_propagated_clock - set_clock_uncertainty - set_driving_cell - set_load - set_case_analysis -
            set_max_delay - set_false_path { uplevel #0 $command }
            set_input_delay - set_output_delay {
                if {![regexp {^(set_\w+_delay) (\S+) (-clock \[get_clocks \{\w+\}\])((?: -\w+)*)(?: -reference_pin \[get_pins \{([^\}]+)\}\])? (\[get_ports \{[^\}]+\}\])$} \
                        $command -> name delay clock options pin ports]} {
                    error "apply_model_constraints: unexpected constraint: $command"
                }
                if {$pin ne ""} {
                    set shift [dict get $arrival $pin [expr {"-min" in $options ? "min" : "max"}]]
                    set delay [expr {$name eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
                }
                uplevel #0 "$name $delay $clock $options $ports"
            }
            default { error "apply_model_constraints: unexpected command: $command" }
        }
    }
}
