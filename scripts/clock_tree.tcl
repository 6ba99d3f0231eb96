proc fail {text} {
    puts "FAIL: $text"
    exit 1
}
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} { fail "no database; set DATABASE to a .odb with a clock tree" }
if {[info exists ::env(SPEF)] && ![file exists $::env(SPEF)]} { fail "no SPEF file $::env(SPEF)" }

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [file join $root build platform asap7_7m]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

foreach flavour {RVT LVT SLVT} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain -directory [file join $platform lib NLDM] asap7sc7p5t_${part}_${flavour}_${corner}_*]
        if {![llength $found]} { error "clock_tree: no $part $flavour Liberty at $corner" }
        foreach library $found { read_liberty $library }
    }
}
read_liberty [file join $platform lib NLDM fakeram7_2048x39.lib]
read_liberty [file join $platform lib NLDM fakeram_256x128.lib]
read_db $::env(DATABASE)
source [file join $platform setRC.tcl]
set_wire_rc -clock -layers {M5 M6}

proc parasitics {} {
    if {[info exists ::env(SPEF)]} {
        read_spef $::env(SPEF)
    } else {
        estimate_parasitics -placement
    }
}
parasitics
set ::SIGNOFF_MODE func
set ::clock_tree_built 1

# OpenSTA has no command that takes a driving cell off a port, and set_drive does not override
# one, so the constraints' driving cell is kept off clk_pix while they are read. The clock then
# starts from an ideal edge at the pin.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {
    set ports [lmap port [lindex $args end] { get_full_name $port }]
    set ports [lsearch -all -inline -not -exact $ports clk_pix]
    constraints_set_driving_cell {*}[lrange $args 0 end-1] [get_ports $ports]
}
read_sdc [file join $root flow remosaic.sdc]
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
parasitics
suppress_message STA 1010

# midway between early and late, as the sign-off command takes a clock's latency
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} { return "" }
    return [expr {($late + $early) / 2}]
}

proc sta_pin {term} {
    return [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { lappend inputs $term }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# The cells above a net, as their output pins from the nearest up, with the port that the trace
# reached, or with the reason where it stopped: {outputs port reason}.
set chains [dict create]
proc net_chain {net} {
    set walked {}
    while {1} {
        if {[dict exists $::chains $net]} {
            set found [dict get $::chains $net]
            break
        }
        if {[llength [$net getBTerms]]} {
            set found [list {} [[lindex [$net getBTerms] 0] getName] ""]
            break
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} {
            set found [list {} "" "net [$net getName] has no driver"]
            break
        }
        set input [clock_input [$driver getInst]]
        if {$input eq "" || [$input getNet] eq "NULL" || [llength $walked] > 200} {
            set found [list {} "" "no single clock input on [[$driver getInst] getName]"]
            break
        }
        lappend walked [list $net $driver]
        set net [$input getNet]
    }
    foreach step [lreverse $walked] {
        lassign $step net driver
        lset found 0 [linsert [lindex $found 0] 0 $driver]
        dict set ::chains $net $found
    }
    return $found
}

proc output_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc is_tap {term} {
    return [regexp {^clk_tap_[a-z0-9]+$} [[$term getInst] getName]]
}

# Every register and macro clock pin: {instance pin outputs port reason}. A register is any
# cell with a CLK pin other than a clock gate.
proc clock_sinks {} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} continue
        set term [$inst findITerm CLK]
        if {$term eq "NULL"} { set term [$inst findITerm clk] }
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        lappend sinks [list $inst $term {*}[net_chain [$term getNet]]]
    }
    return $sinks
}
