# After the grid is built: every row's rails must reach a rail-to-M5 stack of each supply. The
# macros' grid halo is 0.5 um, so the stacks of the straps beside the raw macros' row halo stay
# (at 1.0 um the VDD strap at x = 286.56 um lost them, and 94 short rows had no VDD).
set block [ord::get_db_block]

# the x of each rail-to-M5 stack of a net, by the rail's height
proc stacks_by_rail {net} {
    set rails [dict create]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getBlockVia] }
            if {![string match VIA23_* [$via getName]]} continue
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            dict lappend rails $y [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
    }
    return $rails
}
set supplies [list [$block findNet VDD] [$block findNet VSS]]
set stacks [dict create]
foreach net $supplies { dict set stacks [$net getName] [stacks_by_rail $net] }
set bare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach net $supplies {
        set found 0
        foreach y [list [$box yMin] [$box yMax]] {
            if {![dict exists $stacks [$net getName] $y]} continue
            foreach x [dict get $stacks [$net getName] $y] {
                if {$x >= [$box xMin] && $x <= [$box xMax]} { set found 1 }
            }
        }
        if {!$found} {
            lappend bare_rows $row
            break
        }
    }
}

if {[llength $bare_rows]} {
    foreach row $bare_rows {
        set box [$row getBBox]
        puts [format "pdn_post: row %s at (%.3f, %.3f) to (%.3f, %.3f) um has no supply stack" [$row getName] \
            [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
    error "pdn_post: [llength $bare_rows] rows have no supply stack"
}
puts "pdn_post: every row reaches a rail-to-M5 stack of VDD and of VSS"
