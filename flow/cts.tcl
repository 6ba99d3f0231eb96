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

# The builder put two bank group reset registers in a raw channel into one leaf with output
# registers 120 um east (release 1.2's first run), and the far two saw 89 ps of clock slew at TT
# against 60 ps. A sink over 40 um from its leaf buffer is moved to the nearest leaf buffer of
# the same tree, whose insertion delay is the same to within the builder's balance.
set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] -> tree]} { dict lappend leaves $tree $inst }
}
set regrouped 0
dict for {tree buffers} $leaves {
    foreach buffer $buffers {
        lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
        set far {}
        foreach term [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$term isOutputSignal] || [string match clkload* [[$term getInst] getName]]} continue
            lassign [$term getAvgXY] found x y
            set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
            if {$distance > 40 * $dbu} { lappend far [list $term $x $y $distance] }
        }
        foreach sink $far {
            lassign $sink term x y distance
            set best ""
            set best_distance $distance
            foreach other $buffers {
                if {$other eq $buffer} continue
                lassign [[$other findITerm Y] getAvgXY] found other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_distance < $best_distance} {
                    set best $other
                    set best_distance $other_distance
                }
            }
            if {$best eq ""} continue
            $term disconnect
            $term connect [[$best findITerm Y] getNet]
            incr regrouped
            puts [format "cts: %s moved from %s (%.1f um) to %s (%.1f um)" [[$term getInst] getName] \
                [$buffer getName] [expr {$distance / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
        }
    }
}
puts "cts: $regrouped sinks moved to a nearer leaf buffer"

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

# Port budgets follow the built tree, so the constraints are read again before repair, on the
# estimated wires, from which their reference register is chosen.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(REMOSAIC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree balance. The builder balances the gated trees against the ungated one only coarsely (the
# raw buffer's registers and macros came 95 ps before the ungated registers at SS on the second
# routed database), and hold repair then pays for the difference on every path between trees.
# The latest register tree sets the target: every other register tree (a clock gate's, or the
# ungated one at the root of its registers) and every guide macro that arrives earlier gets delay
# buffers in front of its root until its mean is within 10 ps of it at the slow corner. Arrivals
# are read as the latest (slow) and earliest (fast) over both corners.
proc clock_gate_of {inst} {
    set term [$inst findITerm CLK]
    if {$term eq "NULL"} { set term [$inst findITerm clk] }
    for {set depth 0} {$depth < 64 && $term ne "NULL"} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
        set term [$driver findITerm A]
    }
    return ""
}

# the clock pins of the registers and macros of clk_pix, by clock gate ("" for none); a macro
# behind no gate is a tree of its own
proc clock_sinks {} {
    set sinks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} continue
        set term ""
        foreach name {CLK clk} {
            if {[$inst findITerm $name] ne "NULL"} { set term [$inst findITerm $name] }
        }
        if {$term eq "" || [$term getNet] eq "NULL"} continue
        set gate [clock_gate_of $inst]
        if {$gate eq "" && [regexp {(^|_)clk_reg$} [[$term getNet] getName]]} continue
        if {$gate eq "" && [string match fakeram* $master]} { set gate [$inst getName] }
        set pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "name==[[$term getMTerm] getName]"]
        if {$pin ne ""} { dict lappend sinks $gate $pin }
    }
    return $sinks
}

# the buffer nearest the ungated registers that drives all of them
proc ungated_root {pins} {
    set counts [dict create]
    set first {}
    foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set chain {}
        set term [$inst findITerm CLK]
        while {$term ne "NULL" && [$term getNet] ne "NULL" && ![llength [[$term getNet] getBTerms]]} {
            set driver ""
            foreach other [[$term getNet] getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq ""} break
            lappend chain $driver
            set term [$driver findITerm A]
        }
        foreach driver $chain { dict incr counts [$driver getName] }
        if {![llength $first]} { set first $chain }
    }
    foreach driver $first {
        if {[dict get $counts [$driver getName]] == [llength $pins]} { return $driver }
    }
    error "cts: the ungated registers share no buffer"
}

proc tree_mean {pins} {
    set late_sum 0.0
    set early_sum 0.0
    foreach pin $pins {
        set late_sum [expr {$late_sum + [get_property $pin arrival_max_rise]}]
        set early_sum [expr {$early_sum + [get_property $pin arrival_min_rise]}]
    }
    return [list [llength $pins] [expr {$late_sum / [llength $pins]}] [expr {$early_sum / [llength $pins]}]]
}

proc tree_means {sinks} {
    set means [dict create]
    dict for {gate pins} $sinks { dict set means $gate [tree_mean $pins] }
    return $means
}

proc report_trees {label means} {
    dict for {gate mean} $means {
        lassign $mean count late early
        puts [format "cts: %-8s %-36s %5d sinks, mean %.1f ps slow, %.1f ps fast" $label \
            [expr {$gate eq "" ? "ungated clk_pix" : $gate}] $count $late $early]
    }
}

# a BUFx2 in front of a macro's 25 fF clock pin added 85 ps at the slow corner
set balance_buffer BUFx2_ASAP7_75t_R
set macro_buffer BUFx12f_ASAP7_75t_R
set sinks [clock_sinks]
set means [tree_means $sinks]
report_trees before $means
if {![dict exists $sinks ""]} { error "cts: no ungated clk_pix registers found" }
# the macros' own gates, each with one macro behind it, follow the register trees
proc register_tree {gate pins} {
    if {$gate eq ""} { return 1 }
    foreach pin $pins {
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { return 1 }
    }
    return 0
}

set target 0
dict for {gate mean} $means {
    if {![register_tree $gate [dict get $sinks $gate]]} continue
    set target [expr {max($target, [lindex $mean 1])}]
}
set inserted 0
dict for {gate pins} $sinks {
    if {$gate eq ""} {
        set root [ungated_root $pins]
        set pin_name A
        set buffer $balance_buffer
    } else {
        set root [[ord::get_db_block] findInst $gate]
        set pin_name CLK
        set buffer $balance_buffer
        if {![string match ICG* [[$root getMaster] getName]]} {
            set pin_name clk
            set buffer $macro_buffer
        }
    }
    for {set step 0} {$step < 12} {incr step} {
        if {$target - [lindex [tree_mean $pins] 1] <= 10} break
        set clock_pin [$root findITerm $pin_name]
        set box [$clock_pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        insert_buffer -buffer_cell $buffer -net [[$clock_pin getNet] getName] \
            -load_pins [get_pins -of_objects [get_cells [$root getName]] -filter "name==$pin_name"] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
        incr inserted
        estimate_parasitics -placement
    }
}
detailed_placement
estimate_parasitics -placement
report_trees after [tree_means $sinks]
puts "cts: $inserted delay buffers in front of clock gates and macros, toward [format %.1f $target] ps at the slow corner"

# Pixel capture registers. They stand beside their logic, where the first 1.2 GHz placement
# clocked them up to 34 ps before the mean at SS after global route, and sign-off allows 41.65 ps
# at every corner. A later capture clock is also setup gained on the input path, whose hold at FF
# had 97 ps to spare, so each group of capture registers on one leaf gets BUFx2 delay buffers in
# front of it until its mean is within 15 ps of the clock's mean at the slow corner.
proc capture_pins {} {
    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match pix_in_* [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal]} continue
                    set inst [$term getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^(SDF|DFF)} $master] && [[$term getMTerm] getName] eq "D"} {
                        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
                    } elseif {[regexp {^(BUF|INV)} $master]} {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            set nets $next
        }
    }
    if {![llength $pins]} { error "cts: no pixel capture register found" }
    return $pins
}

proc register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk_pix -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}

set leaves [dict create]
foreach pin [capture_pins] {
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
set mean [register_mean]
set delayed 0
dict for {net pins} $leaves {
    for {set step 0} {$step < 4} {incr step} {
        set offset [expr {[lindex [tree_mean $pins] 1] - $mean}]
        if {$offset >= -15} break
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
        }
        set count [llength $pins]
        set driver_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        insert_buffer -buffer_cell $balance_buffer -net [$driver_net getName] -load_pins $pins \
            -location [list [expr {$x / $count / 1000.0}] [expr {$y / $count / 1000.0}]] \
            -buffer_name capture_delay_$delayed -net_name capture_delay_net_$delayed
        incr delayed
        estimate_parasitics -placement
    }
    puts [format "cts: %d pixel capture registers on %s, %+.1f ps from the mean at the slow corner" \
        [llength $pins] $net [expr {[lindex [tree_mean $pins] 1] - $mean}]]
}
puts "cts: $delayed delay buffers in front of pixel capture registers"
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
