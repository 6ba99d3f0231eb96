# usage: DATABASE=x.odb [SPEF=x.spef] [CORNER=SS] openroad -exit scripts/port_skew.tcl
# Each pixel port register's clock arrival against the mean over all clk_pix registers, midway
# between early and late, at one corner. Without SPEF, wires are estimated from placement.

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [file join $root build platform asap7_7m]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

foreach flavour {RVT LVT SLVT} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain -directory [file join $platform lib NLDM] asap7sc7p5t_${part}_${flavour}_${corner}_*]
        if {![llength $found]} { error "port_skew: no $part $flavour Liberty at $corner" }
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
read_sdc [file join $root flow remosaic.sdc]
set_propagated_clock [all_clocks]
parasitics

proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} { return "" }
    return [expr {($late + $early) / 2}]
}

set sum 0.0
set count 0
foreach pin [all_registers -clock clk_pix -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
}
if {!$count} { error "port_skew: no clk_pix register" }
set mean [expr {$sum / $count}]

set rows {}
foreach port [get_ports {pix_in_* pix_out_*}] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
        set pins [lmap end $ends { get_pins -quiet -of_objects [get_cells -of_objects [$end pin]] -filter "name==CLK" }]
    } else {
        set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
        set pins {}
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell ne "" && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
                    lappend pins [get_pins -of_objects $cell -filter "name==CLK"]
                    break
                }
            }
        }
    }
    foreach pin $pins {
        if {$pin eq ""} continue
        lappend rows [list $name [get_full_name $pin] [expr {[arrival $pin] - $mean}]]
    }
}
if {![llength $rows]} { error "port_skew: no pixel port register found" }
set worst [lindex [lsort -real -decreasing -index 2 [lmap row $rows { lset row 2 [expr {abs([lindex $row 2])}] }]] 0]
puts [format "port_skew: %s, mean %.1f ps over %d registers, %d pixel port registers, worst %.1f ps (%s)" \
    $corner $mean $count [llength $rows] [lindex $worst 2] [lindex $worst 0]]
foreach row [lsort -real -index 2 $rows] {
    puts [format "  %+7.1f  %-22s %s" [lindex $row 2] [lindex $row 0] [lindex $row 1]]
}
