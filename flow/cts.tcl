set block [ord::get_db_block]

# trunk: double spacing from the clk_pix pin to every tap. Double width is not in the width tables
# of M5 and M6 (0.024 um on M5 is followed by 0.12 um), and the router marked the doubled M5 wires
# "rect only" (first routed database), so the rule widens the space only.
create_ndr -name clock_trunk -spacing {M5:M6 *2}
set trunk {}
foreach net [$block getNets] {
    if {[regexp {^clk_(pix|pix_root_net|trunk_.*_net|tap_[a-z0-9]+_net)$} [$net getName]]} { lappend trunk $net }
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

# A sink left over 40 um from its tree buffer, with no nearer leaf of its tree, gets a copy of that
# buffer beside it, on the same input net: the channel taps' few ungated registers stand up to
# 220 um apart on one buffer, and 15 of them saw up to 71.9 ps of clock slew at TT (release run 54).
set copied 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lassign [$output getAvgXY] found buffer_x buffer_y
    set far {}
    foreach term [[$output getNet] getITerms] {
        if {[$term isOutputSignal]} continue
        set master [[$term getInst] getMaster]
        if {[$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]] || [string match clkload* [[$term getInst] getName]]} continue
        lassign [$term getAvgXY] found x y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) > 40 * $dbu} { lappend far [list $term $x $y] }
    }
    while {[llength $far]} {
        lassign [lindex $far 0] first first_x first_y
        set group {}
        set rest {}
        foreach sink $far {
            lassign $sink term x y
            if {abs($x - $first_x) + abs($y - $first_y) <= 40 * $dbu} { lappend group $sink } else { lappend rest $sink }
        }
        set far $rest
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_far_$copied]
        set net [odb::dbNet_create $block clknet_far_$copied]
        $net setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm Y] connect $net
        foreach sink $group {
            set term [lindex $sink 0]
            $term disconnect
            $term connect $net
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr copied
        puts [format "cts: %d sinks of %s over 40 um away on a copy of it at (%.1f, %.1f) um" [llength $group] \
            [$inst getName] [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]]
    }
}
puts "cts: $copied tree buffers copied beside far sinks"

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

# Tap balance. Each tap's registers are read at both corners (latest slow, earliest fast). Within
# a tap, the ungated branch is delayed until it meets the latest gate copy there; then every tap's
# shared branch, between its tap buffer and all that it feeds, is delayed toward the latest tap.
# The root, the trunk and one gate's tree alone are never delayed, and the SRAM gates stay out.
proc tap_registers {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach term [$current getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
                    set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
                    set below [$output getNet]
                    if {$below eq "NULL"} continue
                    set macro 0
                    foreach load [$below getITerms] {
                        if {[[[$load getInst] getMaster] isBlock]} { set macro 1 }
                    }
                    if {!$macro} { lappend next $below }
                } else {
                    lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name==[[$term getMTerm] getName]"]
                }
            }
        }
        set nets $next
    }
    return $pins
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

proc delay_branch {net name} {
    set db_net [[ord::get_db_block] findNet $net]
    set loads {}
    foreach term [$db_net getITerms] {
        if {[$term isOutputSignal]} {
            set box [[$term getInst] getBBox]
            continue
        }
        lappend loads [get_pins -of_objects [get_cells [[$term getInst] getName]] -filter "name==[[$term getMTerm] getName]"]
    }
    insert_buffer -buffer_cell $::balance_buffer -net $net -load_pins $loads \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
}

# SRAM gates. Each joins its registers' local tree on the branch to the leaf buffer nearest to it,
# one level above the leaves or higher, whichever first gives its macro's clock a lead of 45 ps
# at the fast corner over the tree's registers, which the macros' 50 ps hold requirement needs.
# One level above gave leads of -18 to -46 ps at FF (first trunk database): the gate and the
# macro's 25 fF clock pin take longer than the leaf buffer. The tree's root was still too low for
# the raw macros (leads of -7.5 to +31.8 ps at FF, 511 hold buffers on SRAM data pins, runs 47
# and 51). The SRAM gates are LVT like the gate copies, and a guide gate may go one level
# higher, above its tap's ungated branch buffer. A raw gate stops at its pair gate's output.
proc leaf_buffers {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            set registers 0
            foreach term [$current getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    set below [[$inst findITerm Y] getNet]
                    if {$below ne "NULL"} { lappend next $below }
                } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
                    set registers 1
                }
            }
            if {$registers} {
                foreach term [$current getITerms] {
                    if {[$term isOutputSignal]} { lappend leaves [$term getInst] }
                }
            }
        }
        set nets $next
    }
    return $leaves
}

proc macro_clock_pin {gate} {
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} {
            return [get_pins -of_objects [get_cells [$inst getName]] -filter "name==[[$term getMTerm] getName]"]
        }
    }
    error "cts: SRAM gate [$gate getName] drives no macro"
}

set joined 0
foreach entry $::sram_gates {
    lassign $entry name tree
    set gate [$block findInst $name]
    set tree_net $tree
    if {$gate eq "NULL"} { error "cts: SRAM gate $name not found" }
    set box [$gate getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [leaf_buffers $tree_net] {
        set leaf_box [$leaf getBBox]
        set distance [expr {abs([$leaf_box xMin] - $gate_x) + abs([$leaf_box yMin] - $gate_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    # the nets above that leaf, lowest first
    set path {}
    if {$best ne "" && [string match clkbuf_* [$best getName]]} {
        set net [[$best findITerm A] getNet]
        while {1} {
            lappend path $net
            if {$net eq $tree_net} break
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set driver [$term getInst] }
            }
            if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    if {![llength $path]} { set path [list $tree_net] }
    # above an ungated branch buffer only: above a gate copy the macro's clock would lose that
    # gate's enable (release run 54: 16 macro clocks unequal to the netlist's in equivalence)
    foreach term [$tree_net getITerms] {
        if {[$term isOutputSignal] && [regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
            set feed [[$term getInst] findITerm A]
            if {[$feed getNet] ne "NULL"} { lappend path [$feed getNet] }
        }
    }
    set register_mean [lindex [tree_mean [tap_registers $tree_net]] 2]
    set macro_pin [macro_clock_pin $gate]
    set level 0
    foreach net $path {
        incr level
        [$gate findITerm CLK] connect $net
        estimate_parasitics -placement
        set lead [expr {$register_mean - [get_property $macro_pin arrival_min_rise]}]
        if {$lead >= 45} break
    }
    incr joined
    puts [format "cts: SRAM gate %s on %s, %d levels above the leaves, %.1f ps ahead of its tree's registers at FF" \
        $name [$net getName] $level $lead]
}
puts "cts: $joined SRAM gates joined to their registers' trees"

set ::balance_buffer BUFx4f_ASAP7_75t_R
set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_tap_([a-z0-9]+)$} [$inst getName] -> tap]} { lappend taps $tap }
}
set taps [lsort $taps]
foreach tap $taps {
    set free_pins [tap_registers [$block findNet clk_tap_${tap}_free_net]]
    set latest ""
    foreach term [[$block findNet clk_tap_${tap}_net] getITerms] {
        set inst [$term getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        # an SRAM gate that joined at the tap has no registers below it
        set gate_pins [tap_registers [[$inst findITerm GCLK] getNet]]
        if {![llength $gate_pins]} continue
        set mean [tree_mean $gate_pins]
        puts [format "cts: tap %-3s gate %-40s %5d registers, mean %.1f ps slow, %.1f ps fast" $tap [$inst getName] {*}$mean]
        if {$latest eq "" || [lindex $mean 1] > [lindex $latest 1]} { set latest $mean }
    }
    if {$latest eq "" || ![llength $free_pins]} continue
    for {set step 0} {$step < 6} {incr step} {
        lassign [tree_mean $free_pins] count late early
        if {[lindex $latest 1] - $late <= 10 || [lindex $latest 2] - $early <= 5} break
        delay_branch clk_tap_${tap}_free_net clk_tap_${tap}_free_delay_$step
    }
    puts [format "cts: tap %-3s ungated %5d registers, mean %.1f ps slow, %.1f ps fast" $tap {*}[tree_mean $free_pins]]
}

set means [dict create]
foreach tap $taps {
    set pins [tap_registers [$block findNet clk_tap_${tap}_net]]
    dict set pins_of $tap $pins
    dict set means $tap [tree_mean $pins]
}
set target_late 0
set target_early 0
dict for {tap mean} $means {
    set target_late [expr {max($target_late, [lindex $mean 1])}]
    set target_early [expr {max($target_early, [lindex $mean 2])}]
}
set inserted 0
foreach tap $taps {
    for {set step 0} {$step < 8} {incr step} {
        lassign [tree_mean [dict get $pins_of $tap]] count late early
        if {$target_late - $late <= 10 || $target_early - $early <= 5} break
        delay_branch clk_tap_${tap}_net clk_tap_${tap}_delay_$step
        incr inserted
    }
    puts [format "cts: tap %-3s %5d registers, mean %.1f ps slow, %.1f ps fast" $tap {*}[tree_mean [dict get $pins_of $tap]]]
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d delay buffers on the taps' shared branches, toward %.1f ps slow and %.1f ps fast" \
    $inserted $target_late $target_early]
set balance_buffer BUFx2_ASAP7_75t_R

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
