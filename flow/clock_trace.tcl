# Clock tracing for the scan stitch and the spare groups: the clock port and the clock gate
# behind a register's clock pin, and an instance's centre.
# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$driver findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# the clock gate that a clock pin's clock passes on its way from the port, or "" for none
proc clock_gate {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set iterm [$driver findITerm A]
    }
    return ""
}

proc gated {iterm} {
    expr {[clock_gate $iterm] ne ""}
}

proc centre_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

