# Supply via stacks against the router's markers, read from the report ROUTE_DRC. Sourced by the
# ECO stage (flow/eco.tcl) after the flow's detailed route, and by the change flow
# (flow/change.tcl) after its own; the session defines note and block. Leaves removed, rerouted
# and left: the stacks taken out, the signal nets whose wires were taken off, the markers left.
# Router markers against a supply via stack: the router cannot move the stack, so where it left
# a signal too close to the M3 or M4 pad of a rail-to-M5 stack, that stack is taken out when its
# rail keeps another one (a full row has one at every crossing of a strap of its net, 5.76 um on
# either side). A short row in a macro channel can have a single stack, and taking it out left
# that row piece unconnected (release 1.2's first run), so there the signal net's wires are taken
# off instead and the hold step routes it again around the stack.
# another VIA23 of the net on the same M2 rail piece as the stack
proc other_stacks {supply stack} {
    set block [ord::get_db_block]
    set vias {}
    foreach box $stack {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[string match VIA23_* [$via getName]]} { lappend vias $box }
    }
    if {[llength $vias] != 1} { return 0 }
    set own [lindex $vias 0]
    set x [expr {([$own xMin] + [$own xMax]) / 2}]
    set y [expr {([$own yMin] + [$own yMax]) / 2}]
    set rail ""
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} { set rail $box }
        }
    }
    if {$rail eq ""} { return 0 }
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || $box eq $own} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {![string match VIA23_* [$via getName]]} continue
            set other_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set other_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$other_y == $y && $other_x != $x && [$rail xMin] <= $other_x && $other_x <= [$rail xMax]} { return 1 }
        }
    }
    return 0
}

set removed 0
set rerouted 0
set left 0
if {![file exists $::env(ROUTE_DRC)]} { error "eco: no router report $::env(ROUTE_DRC)" }
set channel [open $::env(ROUTE_DRC)]
set text [read $channel]
close $channel
set dbu [$block getDbUnitsPerMicron]
foreach {all type srcs x1 y1 x2 y2 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set supply ""
    foreach src $srcs {
        if {$src in {net:VDD net:VSS}} { set supply [string range $src 4 end] }
    }
    if {$supply eq "" || $layer ni {M2 M3 M4}} {
        note "router marker left: $type, $srcs at ($x1, $y1) on $layer"
        incr left
        continue
    }
    set cx [expr {($x1 + $x2) / 2 * $dbu}]
    set cy [expr {($y1 + $y2) / 2 * $dbu}]
    set stack {}
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {![regexp {^VIA(23|34|45)_} [$via getName]]} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($x - $cx) <= 0.6 * $dbu && abs($y - $cy) <= 0.15 * $dbu} { lappend stack $box }
        }
    }
    if {![llength $stack]} {
        note "router marker left: $type, $srcs at ($x1, $y1) on $layer, no $supply via stack there"
        incr left
        continue
    }
    if {[other_stacks $supply $stack]} {
        foreach box $stack { odb::dbSBox_destroy $box }
        incr removed
        note "router marker $type, $srcs at ($x1, $y1) on $layer: $supply via stack of [llength $stack] vias taken out"
        continue
    }
    set nets {}
    foreach src $srcs {
        if {![regexp {^net:(.*)$} $src -> name] || $name in {VDD VSS}} continue
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend nets $name
        }
    }
    if {![llength $nets]} {
        note "router marker left: $type, $srcs at ($x1, $y1) on $layer, the only $supply stack of its rail and no signal wire to take off"
        incr left
        continue
    }
    incr rerouted
    note "router marker $type, $srcs at ($x1, $y1) on $layer: the only $supply stack of its rail kept, wires of $nets taken off for the hold step's router"
}
note "router markers: $removed supply via stacks taken out, $rerouted signal nets to route again, $left markers left"
