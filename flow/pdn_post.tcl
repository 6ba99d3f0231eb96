# After the grid is built: rows whose rails reach no rail-to-M5 stack are taken out, as the ECO
# stage does on the routed database (flow/eco.tcl), so that placement never uses them and the
# placed database's supplies are whole.
set block [ord::get_db_block]
# Row segments whose rails reach no strap. The rail-to-M5 stacks of the VDD strap at x = 286.56 um,
# the only strap over the short rows between the TSV field and the raw macros' halo, are dropped
# by the grid generator for the halo, so those rows (fillers and end caps only) are left without a
# VDD connection, and the drop analysis stops on them. Such a row is taken out with its cells and
# its rail pieces; a row that holds any other cell stops the stage.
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
set dropped_rows {}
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
            lappend dropped_rows $row
            break
        }
    }
}
# a rail lies on the row's edge, so a row is searched 0.1 um beyond it
proc inside {shape box} {
    expr {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
          && [$shape yMin] >= [$box yMin] - 100 && [$shape yMax] <= [$box yMax] + 100}
}
set dropped_cells 0
set dropped_shapes 0
if {[llength $dropped_rows]} {
    set boxes [lmap row $dropped_rows { $row getBBox }]
    foreach inst [$block getInsts] {
        set ibox [$inst getBBox]
        foreach box $boxes {
            if {![inside $ibox $box]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(FILLER|TAPCELL|DECAP)} $master] && ![string match PHY_EDGE* [$inst getName]]} {
                error "pdn_post: a row without a supply stack holds [$inst getName] ($master)"
            }
            odb::dbInst_destroy $inst
            incr dropped_cells
            break
        }
    }
    foreach net $supplies {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                foreach box $boxes {
                    if {![inside $shape $box]} continue
                    odb::dbSBox_destroy $shape
                    incr dropped_shapes
                    break
                }
            }
        }
    }
    foreach row $dropped_rows box $boxes {
        puts [format "pdn_post: %s" [format "row %s at (%.3f, %.3f) to (%.3f, %.3f) um has no supply stack: taken out" [$row getName] \
            [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]]
        odb::dbRow_destroy $row
    }
}
puts "pdn_post: rows without a supply stack: [llength $dropped_rows] taken out, with $dropped_cells cells and $dropped_shapes rail pieces"

