# the VDD rail-to-M5 stacks of the lowest row taken out, then the grid's row check run on it
read_db $::env(DATABASE)
set block [ord::get_db_block]
set lowest ""
foreach row [$block getRows] {
    if {$lowest eq "" || [[$row getBBox] yMin] < [[$lowest getBBox] yMin]} { set lowest $row }
}
set box [$lowest getBBox]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$y != [$box yMin] && $y != [$box yMax]} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        odb::dbSBox_destroy $shape
        incr removed
    }
}
puts "removed $removed VDD vias on the rails of [$lowest getName]"
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow pdn_post.tcl]
