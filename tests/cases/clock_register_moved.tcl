read_db $::env(DATABASE)
set block [ord::get_db_block]

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_tap_[a-z0-9]+$} [$inst getName]]} { lappend taps $inst }
}
if {[llength $taps] < 2} { error "clock_register_moved: fewer than two clk_tap_* cells in $::env(DATABASE)" }

# the first flop found under a tap
set register ""
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
        set cell [driver $net]
        if {$cell eq "" || [regexp {^clk_tap_[a-z0-9]+$} [$cell getName]]} break
        set next "NULL"
        foreach term [$cell getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} { set next [$term getNet] }
        }
        set net $next
    }
    if {$cell ne "" && [regexp {^clk_tap_[a-z0-9]+$} [$cell getName]]} {
        set register $inst
        set own $cell
        break
    }
}
if {$register eq ""} { error "clock_register_moved: no flop under a clk_tap_* cell" }

# onto the output net of the tap farthest from it
lassign [centre $register] x y
set far ""
set farthest -1
foreach tap $taps {
    lassign [centre $tap] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $farthest} {
        set far $tap
        set farthest $distance
    }
}
set clock [$register findITerm CLK]
$clock disconnect
foreach term [$far getITerms] {
    if {[$term isOutputSignal]} { $clock connect [$term getNet] }
}
puts [format "clock_register_moved: %s from %s to the net of %s, %.0f um away" [$register getName] [$own getName] \
    [$far getName] [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
$register rename clock_moved_register
write_db $::env(OUTPUT)
