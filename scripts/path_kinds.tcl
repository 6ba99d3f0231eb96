# usage: DATABASE=x.odb [SPEF=x.spef] [MODE=func] [CORNER=SS] [SLACK=0] [DELAY=max] \
#        openroad -exit scripts/path_kinds.tcl
# Endpoints of clk_pix under SLACK ps, sorted by kind, with the clock path that each path's
# launch and capture share. Without SPEF, wires are estimated from placement.

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [file join $root build platform asap7_7m]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set limit [expr {[info exists ::env(SLACK)] ? $::env(SLACK) : 0}]
set delay [expr {[info exists ::env(DELAY)] ? $::env(DELAY) : "max"}]

foreach flavour {RVT LVT SLVT} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain -directory [file join $platform lib NLDM] asap7sc7p5t_${part}_${flavour}_${corner}_*]
        if {![llength $found]} { error "path_kinds: no $part $flavour Liberty at $corner" }
        foreach library $found { read_liberty $library }
    }
}
read_liberty [file join $platform lib NLDM fakeram7_2048x39.lib]
read_liberty [file join $platform lib NLDM fakeram_256x128.lib]
read_db $::env(DATABASE)
source [file join $platform setRC.tcl]
set_wire_rc -clock -layers {M5 M6}

# the port budgets' reference register is chosen on the wires that are read first
proc parasitics {} {
    if {[info exists ::env(SPEF)]} {
        read_spef $::env(SPEF)
    } else {
        estimate_parasitics -placement
    }
}
parasitics
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [file join $root flow remosaic.sdc]
set_propagated_clock [all_clocks]
parasitics

# clock path of a register or macro, from its clock pin up to the port, nearest first
proc clock_chain {inst} {
    set chain {}
    set term ""
    foreach name {CLK clk} {
        if {[$inst findITerm $name] ne "NULL"} { set term [$inst findITerm $name] }
    }
    while {$term ne "" && $term ne "NULL" && [$term getNet] ne "NULL" && ![llength [[$term getNet] getBTerms]]} {
        set driver ""
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} break
        lappend chain $driver
        set term ""
        foreach name {A CLK} {
            if {[[$driver getInst] findITerm $name] ne "NULL"} { set term [[$driver getInst] findITerm $name] }
        }
    }
    return $chain
}

proc db_term {pin} {
    if {[catch {sta::sta_to_db_pin $pin} term] || $term eq "" || $term eq "NULL"} { return "" }
    return $term
}

proc inst_of {pin} {
    set term [db_term $pin]
    return [expr {$term eq "" ? "" : [$term getInst]}]
}

proc gate_of {chain} {
    foreach term $chain {
        if {[string match ICG* [[[$term getInst] getMaster] getName]]} { return [[$term getInst] getName] }
    }
    return ""
}

proc late_arrival {term} {
    set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {$pin eq ""} { return 0.0 }
    set value [get_property $pin arrival_max_rise]
    return [expr {[string is double -strict $value] ? $value : 0.0}]
}

# the last buffer that both clock paths pass, and its late arrival
proc parting {launch capture} {
    set shared ""
    foreach a [lreverse $launch] b [lreverse $capture] {
        if {$a eq "" || $b eq "" || [[$a getInst] getName] ne [[$b getInst] getName]} break
        set shared $a
    }
    if {$shared eq ""} { return [list clk_pix 0.0] }
    return [list [[$shared getInst] getName] [late_arrival $shared]]
}

proc kind_of {start_port end_port start_master end_master start_name end_name launch_gate capture_gate} {
    if {$start_port} { return "pin input" }
    if {$end_port} { return "pin output" }
    if {[string match fakeram* $start_master]} { return "SRAM read" }
    if {[string match fakeram* $end_master]} { return "SRAM input" }
    if {[string match ICG* $end_master]} { return "clock gate enable" }
    if {[string match *reset_stage* $start_name] || [string match *reset* $start_name]} { return "synchronous reset" }
    if {$launch_gate ne $capture_gate} { return "between gated trees" }
    if {[string match u_refine* $end_name]} { return "refinement" }
    return "other"
}

set block [ord::get_db_block]
set ends [find_timing_paths -path_delay $delay -group_path_count 20000 -endpoint_path_count 1 -slack_max $limit]
puts [format "path_kinds: %s, %s, %s, %d clk_pix endpoints under %s ps (%s)" $mode $corner $delay [llength $ends] $limit \
    [expr {[info exists ::env(SPEF)] ? "extracted" : "placement estimate"}]]
# paths are read whole before any property query, which invalidates them
set found {}
foreach end $ends {
    if {[get_full_name [$end target_clk]] ne "clk_pix"} continue
    set reference ""
    if {![catch {[$end target_clk_path] pins} clock_pins]} { set reference [lindex $clock_pins 0] }
    lappend found [list [lreverse [[$end path] pins]] [$end pin] [$end slack] $reference]
}
set kinds [dict create]
foreach row $found {
    lassign $row pins finish slack reference
    # the launching register, or the input port and its reference register
    set start ""
    set start_inst ""
    set launch_inst ""
    foreach pin $pins {
        set term [db_term $pin]
        if {$term eq ""} {
            if {[get_full_name $pin] in {clk_pix clk_reg}} continue
            set start $pin
            break
        }
        if {![regexp {^(SDF|DFF|DLL|fakeram)} [[[$term getInst] getMaster] getName]]} continue
        if {[[$term getMTerm] getName] in {CLK clk}} {
            set launch_inst [$term getInst]
        } elseif {[$term isOutputSignal]} {
            set start $pin
            set start_inst [$term getInst]
            break
        }
    }
    set end_inst [inst_of $finish]
    set start_port [expr {$start_inst eq ""}]
    set end_port [expr {$end_inst eq ""}]
    set launch [expr {$launch_inst eq "" ? {} : [clock_chain $launch_inst]}]
    set capture_inst [expr {$end_inst eq "" && $reference ne "" ? [inst_of $reference] : $end_inst}]
    set capture [expr {$capture_inst eq "" ? {} : [clock_chain $capture_inst]}]
    set kind [kind_of $start_port $end_port \
        [expr {$start_inst eq "" ? "" : [[$start_inst getMaster] getName]}] \
        [expr {$end_inst eq "" ? "" : [[$end_inst getMaster] getName]}] \
        [expr {$start_inst eq "" ? "" : [$start_inst getName]}] \
        [expr {$end_inst eq "" ? "" : [$end_inst getName]}] [gate_of $launch] [gate_of $capture]]
    set slack [sta::time_sta_ui $slack]
    set launch_latency [expr {[llength $launch] ? [late_arrival [lindex $launch 0]] : 0.0}]
    set capture_latency [expr {[llength $capture] ? [late_arrival [lindex $capture 0]] : 0.0}]
    lassign [expr {[llength $launch] && [llength $capture] ? [parting $launch $capture] : [list "" 0.0]}] part shared
    dict lappend kinds $kind [list $slack [get_full_name $start] [get_full_name $finish] $launch_latency $capture_latency $part $shared \
        [gate_of $launch] [gate_of $capture]]
}

dict for {kind rows} $kinds {
    set rows [lsort -real -index 0 $rows]
    set total 0.0
    foreach row $rows { set total [expr {$total + [lindex $row 0]}] }
    puts [format "\n%s: %d endpoints, worst %+.1f ps, total %.1f ps" $kind [llength $rows] [lindex $rows 0 0] $total]
    foreach row [lrange $rows 0 4] {
        lassign $row slack from to launch capture part shared launch_gate capture_gate
        puts [format "  %+7.1f  %s -> %s" $slack $from $to]
        puts [format "           clock late: launch or reference %.1f, capture or reference %.1f, shared to %s at %.1f ps; gates '%s' -> '%s'" \
            $launch $capture $part $shared $launch_gate $capture_gate]
    }
}

if {[info exists ::env(DETAIL)]} {
    foreach {kind rows} $kinds {
        set row [lindex [lsort -real -index 0 $rows] 0]
        puts "\n$kind, worst path"
        report_checks -path_delay $delay -from [lindex $row 1] -to [lindex $row 2] -format full_clock_expanded -digits 1
    }
}

# one pin's worst path in full, with PIN=pix_in_data[7] or PIN=pix_out_valid
if {[info exists ::env(PIN)]} {
    set port [get_ports $::env(PIN)]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    report_checks -path_delay $delay $side $port -format full_clock_expanded -digits 1 -fields {cap slew}
}
