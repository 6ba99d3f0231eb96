# Spare map, a hand-off view: each spare group's place and cells, and the clock of each spare flop,
# from a routed database; checks that every spare still has the master and place that
# flow/spares.tcl gave it, that each flop is clocked as planned (one behind a clock gate, one on
# an ungated tree) and sits in a scan chain, and, with REQUIRE_FREE=1, that every spare is unused.
#
# usage: DATABASE=6_final.odb OUTPUT=spares.txt [REQUIRE_FREE=1] openroad -exit scripts/spare_map.tcl
proc fail {text} { puts "FAIL: $text"; exit 1 }
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} { fail "no database; set DATABASE to a routed .odb" }
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow spare_kinds.tcl]
source [file join $script_dir .. flow clock_trace.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set require_free [expr {[info exists ::env(REQUIRE_FREE)] && $::env(REQUIRE_FREE)}]

set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([gr][0-9]+)_(.*)$} [$inst getName] -> group cell]} { dict set groups $group $cell $inst }
}
if {![dict size $groups]} { fail "no spare groups in $::env(DATABASE)" }

set faults {}
set lines {}
set counts [dict create]
set flops [dict create]
set used 0
dict for {group cells} [lsort -stride 2 -index 0 [dict get $groups]] {
    set kind [expr {[string match g* $group] ? "full" : "channel"}]
    set expected [expr {$kind eq "full" ? $::spare_full : $::spare_channel}]
    # a group with no gated unit around it has two ungated flops (flow/spares.tcl)
    if {[dict exists $cells dff_free_1]} { set expected [string map {dff_gated dff_free_1} $expected] }
    if {[lsort [dict keys $cells]] ne [lsort [dict keys $expected]]} {
        lappend faults "$group holds [lsort [dict keys $cells]], not [lsort [dict keys $expected]]"
        continue
    }
    set x 0.0
    set y 0.0
    set free 0
    set flop_text {}
    dict for {cell inst} $cells {
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $expected $cell]} { lappend faults "[$inst getName] is $master, not [dict get $expected $cell]" }
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "[$inst getName] is [$inst getPlacementStatus], not FIRM" }
        set x [expr {$x + [centre_x $inst]}]
        set y [expr {$y + [centre_y $inst]}]
        dict incr counts [regsub {_ASAP7_75t_.*} $master {}]
        # free: every data input on the group's tie nets
        set is_free 1
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK SE SI}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getName] ni [list "spare_${group}_lo" "spare_${group}_hi"]} { set is_free 0 }
        }
        if {[string match tie* $cell]} { set is_free 1 }
        incr free $is_free
        if {!$is_free} {
            incr used
            if {$require_free} { lappend faults "[$inst getName] is in use" }
        }
        if {[string match dff_* $cell]} {
            set port [clock_port [$inst findITerm CLK]]
            set gate [clock_gate [$inst findITerm CLK]]
            if {$port ni {clk_pix clk_reg}} { lappend faults "[$inst getName] is clocked by no clock port" }
            if {$cell eq "dff_gated" && $gate eq ""} { lappend faults "[$inst getName] is behind no clock gate" }
            if {[string match dff_free* $cell] && $gate ne ""} { lappend faults "[$inst getName] is behind $gate" }
            foreach pin {SI QN SE} {
                if {[[$inst findITerm $pin] getNet] eq "NULL"} { lappend faults "[$inst getName] has no net on $pin" }
            }
            set where [expr {$gate eq "" ? "ungated" : "behind $gate"}]
            dict incr flops "$port $where"
            lappend flop_text "[$inst getName] $port $where"
        }
    }
    set count [dict size $cells]
    lappend lines [format "%s %s %.2f %.2f cells %d free %d: %s" $group $kind [expr {$x / $count / $dbu}] \
        [expr {$y / $count / $dbu}] $count $free [join $flop_text {; }]]
}

set full [llength [lsearch -all [dict keys $groups] g*]]
set channel [llength [lsearch -all [dict keys $groups] r*]]
set total 0
dict for {master count} $counts { incr total $count }
set summary {}
lappend summary "# Spare map of $::env(DATABASE), written by scripts/spare_map.tcl (make views); do not edit."
lappend summary "# group kind x y (um, the centre of its cells) cells free: each flop, its clock port and gate"
lappend summary [format "spares: %d groups (%d full, %d up the raw channels), %d cells, %d in use" \
    [dict size $groups] $full $channel $total $used]
lappend summary "spares by master: [join [lmap {m c} [lsort -stride 2 -index 0 $counts] {string cat $m " " $c}] {, }]"
lappend summary "spare flops by clock: [join [lmap {k c} [lsort -stride 2 -index 0 $flops] {string cat $k " " $c}] {, }]"
if {[info exists ::env(OUTPUT)]} {
    set out [open $::env(OUTPUT) w]
    puts $out [join [concat $summary $lines] \n]
    close $out
}
puts [join [lrange $summary 2 end] \n]
if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] { puts "fault: $fault" }
    fail "[llength $faults] faults in the spare groups"
}
puts "PASS: every spare has its master and place, every spare flop its clock and chain"
