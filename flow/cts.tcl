set block [ord::get_db_block]

# trunk: double spacing from the clk_pix pin through the first three buffer levels. Double width
# is not in the width tables of M5 to M7 (0.024 um on M5 is followed by 0.12 um), and the router
# marked the doubled M5 wires "rect only" (first routed database), so the rule widens the space
# only.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
set trunk [list [[$block findBTerm clk_pix] getNet]]
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_[0-2]_.*clk_pix} [$inst getName]]} {
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} { lappend trunk [$term getNet] }
        }
    }
}
foreach net $trunk { assign_ndr -ndr clock_trunk -net [$net getName] }
puts "cts: [llength $trunk] clk_pix trunk nets on the double-spacing rule"

# The tree builder leaves some of its upper buffers at their parent's branch point, up to 80 um
# from the leaf buffers that they drive, and the long nets then make those leaves up to 150 ps
# late (the refine tree of the second placement spread from 393 to 549 ps at FF, and hold repair
# stopped at -107 ps). A tree buffer that drives four or more standard cells is moved to their
# centre when it stands over 20 um from it; buffers that drive macros keep the builder's place.
set relocated 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach term [[$output getNet] getITerms] {
        if {[$term getInst] eq $inst || [$term isOutputSignal]} continue
        if {[[[$term getInst] getMaster] isBlock]} {
            set loads 0
            break
        }
        set box [[$term getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
    }
    if {$loads < 4} continue
    set box [$inst getBBox]
    set x [expr {$sum_x / $loads - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {$sum_y / $loads - ([$box yMax] - [$box yMin]) / 2}]
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) <= 20 * [$block getDbUnitsPerMicron]} continue
    $inst setLocation $x $y
    incr relocated
}
detailed_placement
puts "cts: $relocated tree buffers moved to the centre of their loads"

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(REMOSAIC_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
