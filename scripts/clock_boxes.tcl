# usage: DATABASE=x.odb OUTPUT=clock_boxes.txt openroad -exit scripts/clock_boxes.tcl
proc fail {text} { puts "FAIL: $text"; exit 1 }
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} { fail "no database; set DATABASE to an .odb" }
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc box_text {box} {
    return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

set channel [open $::env(OUTPUT) w]
puts $channel "die [box_text [$block getDieArea]]"

# the TSV field: the one box obstructed on every routing layer
set layers [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend layers [box_text $box] [[$box getTechLayer] getName]
}
set routing [[[ord::get_db] getTech] getRoutingLayerCount]
set fields 0
dict for {box names} $layers {
    if {[llength [lsort -unique $names]] >= $routing} {
        puts $channel "field $box"
        incr fields
    }
}
if {!$fields} { fail "no box is obstructed on all $routing routing layers (the TSV field)" }

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { puts $channel "macro [box_text [$inst getBBox]] [$inst getName]" }
}

set port [$block findBTerm clk_pix]
if {$port eq "NULL"} { fail "no clk_pix port" }
set box [$port getBBox]
puts $channel "port clk_pix [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]"

proc kind {inst} {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} { return gate }
    # a tap's own delay cells and its ungated branch (clk_tap_<tap>_free) stand below the tap
    foreach {pattern kind} {{^clk_pix_root$} root {^clk_trunk_} trunk {_delay_[0-9]+$} delay
            {^clk_tap_[a-z0-9]+$} tap {^(clkbuf_|clk_tap_)} local {^(delaybuf_|clock_balance_|capture_delay_)} delay} {
        if {[regexp $pattern $name]} { return $kind }
    }
    return other
}

# The clock cells from the port down, through buffers, inverters and gates; the builder's dummy
# loads drive nothing and are left out.
set nets [list [list [$port getNet] clk_pix]]
set cells 0
while {[llength $nets]} {
    set nets [lassign $nets pair]
    lassign $pair net driver
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|ICG|CKINV)} $master] || [[$term getMTerm] getName] ni {A CLK}} continue
        set output ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
        }
        if {$output eq "" || [llength [$output getITerms]] < 2} continue
        set box [$inst getBBox]
        puts $channel [format "cell %s %s %s %s %s %s" [kind $inst] [$inst getName] $master \
            [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $driver]
        lappend nets [list $output [$inst getName]]
        incr cells
    }
}
close $channel
if {!$cells} { fail "no clock cell below the clk_pix port" }
puts "clock_boxes: $cells clock cells of clk_pix in $::env(OUTPUT)"
