# Pixel launch registers beside their pins at the east edge, each at its pin's height, so that
# the register-to-pin wires stay short and the clock tree gives those registers leaves of their
# own at the edge. The capture registers of the pixel inputs stay where the placer puts them,
# beside the logic that they feed. At the west edge their leaf hung 206 um of wire from its branch
# (release 1.2's tree), which made them late by as much at FF as at SS, and the hold buffers that
# the input paths then needed at FF cost about twice their delay at SS (eleven BUFx2 on
# pix_in_data[7], 363 ps). A wire from the pin costs the same at both corners.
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

proc move_beside {inst x y} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
}

set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match pix_out_* $name]} continue
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set registers [launch_cells [$bterm getNet]]
    set x [expr {[$die xMax] - $edge_gap}]
    if {![llength $registers]} { error "port_registers: no register at $name" }
    foreach inst $registers {
        move_beside $inst $x $y
        incr moved
    }
}
puts "port_registers: $moved pixel launch registers and the buffers between them and their pins moved beside the pins"
