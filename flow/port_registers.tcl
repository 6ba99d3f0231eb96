# Port registers beside their pins: the pixel capture registers at the west edge, the pixel
# launch registers at the east edge, each at its pin's height, so that the pin-to-register wires
# stay short and the clock tree gives those registers leaves of their own at the edges. The
# global placer had put them about 270 um inside, beside the logic that they feed.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set edge_gap [expr {2 * $dbu}]

proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# the register behind an output and the inverters or buffers between them
proc launch_cells {net} {
    set cells {}
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        lappend cells $driver
        if {[is_register $driver]} { return $cells }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# the registers that an input feeds and the buffers or inverters between them
proc capture_cells {net} {
    set cells {}
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                if {[is_register $inst]} {
                    if {[[$term getMTerm] getName] eq "D"} { lappend cells $inst }
                } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend cells $inst
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    if {![llength [lmap inst $cells { expr {[is_register $inst] ? $inst : [continue]} }]]} { return "" }
    return $cells
}

proc move_beside {inst x y} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
}

set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match pix_in_* $name] && ![string match pix_out_* $name]} continue
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match pix_in_* $name]} {
        set registers [capture_cells [$bterm getNet]]
        set x [expr {[$die xMin] + $edge_gap}]
    } else {
        set registers [launch_cells [$bterm getNet]]
        set x [expr {[$die xMax] - $edge_gap}]
    }
    if {![llength $registers]} { error "port_registers: no register at $name" }
    foreach inst $registers {
        move_beside $inst $x $y
        incr moved
    }
}
puts "port_registers: $moved pixel port registers and the buffers between them and their pins moved beside the pins"
