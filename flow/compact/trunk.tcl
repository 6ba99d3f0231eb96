global block dbu die keepouts mouth_y column_west column_east guide_west guide_east guide_top channels taps fixed_boxes free gate_taps hops root_point
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# Cells of the clock path. With BUFx16f RVT the trunk took 223 to 267 ps at SS to the taps, a
# BUFx4f ungated branch buffer drove 35 fF at 143 ps of slew, and ICGx2 RVT gate copies drove
# their trees' roots at up to 134 ps (run 47); tap means stood at 600 to 617 ps. The trunk is
# SLVT, the ungated branch buffers, gate copies and local tree buffers LVT (run 52: taps at 145 to
# 175 ps, tap means 345 to 387 ps). Each is a swap within one outline, so no placement changes.
set trunk_cell BUFx16f_ASAP7_75t_SL
set free_cell BUFx16f_ASAP7_75t_L
set gate_cell ICGx4_ASAP7_75t_L
set tree_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# outline, macros and keep-outs
set raw {}
set guide_west 1e9
set guide_east 0
set guide_top 0
set keepouts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - 1.5}] [expr {[$box yMin] / double($dbu) - 1.5}] \
        [expr {[$box xMax] / double($dbu) + 1.5}] [expr {[$box yMax] / double($dbu) + 1.5}]]
    if {$master eq "fakeram7_2048x39"} {
        lappend raw [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    } elseif {$master eq "fakeram_256x128"} {
        set guide_west [expr {min($guide_west, [$box xMin] / double($dbu))}]
        set guide_east [expr {max($guide_east, [$box xMax] / double($dbu))}]
        set guide_top [expr {max($guide_top, [$box yMax] / double($dbu))}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set raw [lsort -real -index 0 $raw]
set mouth_y [lindex [lsort -real [lmap macro $raw {lindex $macro 2}]] 0]

# channel mouths: the gaps of a few microns between neighbouring raw macros
set channels {}
set column_west 0
set column_east 1e9
foreach left [lrange $raw 0 end-1] right [lrange $raw 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    if {$gap > 2 && $gap < 20} {
        lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
    } elseif {$gap >= 20} {
        set column_west [lindex $left 1]
        set column_east [lindex $right 0]
    }
}
if {[llength $channels] != 8} { error "trunk: [llength $channels] raw channels found, 8 expected" }

set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} continue
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_point {x y} {
    foreach box $::keepouts {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return 0 }
    }
    set die $::die
    return [expr {$x > 2 && $y > 1 && $x < [$die xMax] / double($::dbu) - 2 && $y < [$die yMax] / double($::dbu) - 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# legal spot for a trunk cell near a point: on a row, on the site grid, clear of fixed cells
proc place_cell {inst point} {
    global block dbu fixed_boxes
    lassign $point x y
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [expr {[$box yMin] / double($dbu)}]
        if {abs($row_y - $y) > 3} continue
        set site [[$row getSite] getWidth]
        set start [expr {round(($x * $dbu - $width / 2.0 - [$box xMin]) / $site)}]
        foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20} {
            set left [expr {[$box xMin] + ($start + $step) * $site}]
            if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
            set clear 1
            foreach other $fixed_boxes {
                lassign $other x1 y1 x2 y2
                if {$x2 <= $left || $x1 >= $left + $width || $y2 <= [$box yMin] || $y1 >= [$box yMax]} continue
                set clear 0
                break
            }
            if {!$clear} continue
            set cost [expr {abs($left + $width / 2.0 - $x * $dbu) / $dbu + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $left [$box yMin] [$row getOrient]] }
            break
        }
    }
    if {$best eq ""} { error "trunk: no free site near ($x, $y) um for [$inst getName]" }
    lassign $best cost left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc add_buffer {name driver_net point cell} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    # a net may not share its name with a cell in the netlist
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $driver_net
    [$inst findITerm Y] connect $net
    place_cell $inst $point
    return $net
}

# The root's net feeds the trunk alone. The H-tree runs along the row just below the raw mouths,
# from the root straight north to the split, then half, group and pair branches, each of equal
# wire and one buffer.
set root [$block findInst clk_pix_root]
if {$root eq "NULL"} { error "trunk: no clk_pix_root" }
$root setDoNotTouch 0
$root swapMaster [[ord::get_db] findMaster $trunk_cell]
set root_net [[$root findITerm Y] getNet]
lassign [$root getLocation] root_x root_y
set root_point [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
set line_y [expr {$mouth_y - 4.0}]
set sinks [$root_net getITerms]
foreach term $sinks {
    if {[$term getInst] ne $root} { $term disconnect }
}

# Compact derivative: the split is two buffers side by side, one for each half, and each half's
# 151 um hop has a buffer at its middle. The tree builder's wire repair takes a clock net of one
# buffer over about 145 um for a long wire, and it cannot buffer a dont_touch net, so it stopped
# (RSZ-3006) on a split net driving both halves (first compact tree) and on a split net driving
# one 151 um half (second); the block's hops are 142 um. Each matched branch's second hop has its
# middle buffer too, so every branch keeps the same buffers and wire.
set split_point [list [lindex $root_point 0] $line_y]
set hops [list [distance $root_point $split_point]]
set taps {}
foreach side {west east} first {0 4} {
    set split_net [add_buffer clk_trunk_split_$side $root_net $split_point $trunk_cell]
    set group [lrange $channels $first [expr {$first + 3}]]
    set centre [expr {([lindex $group 0] + [lindex $group 3]) / 2}]
    set mid_net [add_buffer clk_trunk_${side}_mid $split_net [list [expr {($centre + [lindex $split_point 0]) / 2}] $line_y] $trunk_cell]
    set side_net [add_buffer clk_trunk_$side $mid_net [list $centre $line_y] $trunk_cell]
    if {$side eq "west"} { lappend hops [expr {abs($centre - [lindex $split_point 0])}] }
    foreach half {0 1} {
        set pair [lrange $group [expr {2 * $half}] [expr {2 * $half + 1}]]
        set pair_centre [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
        set pair_net [add_buffer clk_trunk_${side}_$half $side_net [list $pair_centre $line_y] $trunk_cell]
        if {$side eq "west" && $half == 0} {
            lappend hops [expr {abs($pair_centre - $centre)}] [expr {abs([lindex $pair 0] - $pair_centre)}]
        }
        foreach channel $pair index {0 1} {
            set tap m[expr {$first + 2 * $half + $index}]
            add_buffer clk_tap_$tap $pair_net [list $channel $line_y] $trunk_cell
            dict set taps $tap [list $channel $line_y]
        }
    }
}
puts [format "trunk: H-tree hops %s um, %d channel taps" [join [lmap hop $hops {format %.1f $hop}] " / "] [llength $channels]]

# Compact derivative. Sinks by region: channel mouths, the pocket's west and east halves (the
# centre column below the guide macros, with the guide channels), the south band's middle under
# the column, and its west and east parts. With the pocket as one region, its ungated tree of
# 1,955 registers took four to five levels and its mean arrival came 76 to 124 ps after its gate
# copies' at SS (third compact tree); the block's largest ungated tree held 1,171 in three.
proc clock_pin {inst} {
    foreach name {CLK clk} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} { return $term }
    }
    return "NULL"
}
proc region {x y} {
    global mouth_y column_west column_east channels
    if {$y >= $mouth_y - 2 && ($x < $column_west || $x > $column_east)} {
        set best 0
        foreach channel $channels index {0 1 2 3 4 5 6 7} {
            if {abs($channel - $x) < abs([lindex $channels $best] - $x)} { set best $index }
        }
        return m$best
    }
    if {$x >= $column_west && $x <= $column_east && $y >= $mouth_y - 2} {
        return [expr {$x < ($column_west + $column_east) / 2 ? "cw" : "ce"}]
    }
    if {$x >= $column_west && $x <= $column_east} { return s }
    if {$x < $column_west} { return sw }
    return se
}
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# SRAM gates: their own tree joins the registers' local tree after it is built
set ::sram_gates {}
set gates {}
set free {}
foreach term $sinks {
    set inst [$term getInst]
    if {$inst eq $root} continue
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        set gated_net [[$inst findITerm GCLK] getNet]
        set macro 0
        foreach load [$gated_net getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} { set macro 1 }
        }
        if {$macro} {
            lappend ::sram_gates [list [$inst getName] ""]
        } else {
            lappend gates $inst
        }
    } else {
        lassign [centre_of $inst] x y
        dict lappend free [region $x $y] $term
    }
}
foreach gate $gates {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        set inst [$load getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        foreach macro_term [$net getITerms] {
            if {[[[$macro_term getInst] getMaster] isBlock]} {
                lappend ::sram_gates [list [$inst getName] [[$gate findITerm GCLK] getNet]]
                $load disconnect
                break
            }
        }
    }
}

# each gate copy at the tap that holds most of its registers
set gate_taps {}
foreach gate $gates {
    set counts [dict create]
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [centre_of [$load getInst]] x y
        dict incr counts [region $x $y]
    }
    set best ""
    dict for {tap count} $counts {
        if {$best eq "" || $count > [dict get $counts $best]} { set best $tap }
    }
    dict set gate_taps [$gate getName] $best
    puts "trunk: gate [$gate getName] to tap $best ([join [lmap {tap count} $counts {list $tap $count}] {, }])"
}

# Compact derivative. The south band's west and east taps are fed by matched branches: four hops
# of the channel taps' lengths, the buffer after each. The pocket and the south band's middle
# share one such branch, which ends in a split buffer inside the pocket, and their taps stand
# below it, so that neighbours across the two part inside the pocket and not at the root. Cells
# are found on a 2 um grid.
proc ring {centre radius} {
    set points {}
    lassign $centre cx cy
    for {set dx [expr {-$radius}]} {$dx <= $radius} {set dx [expr {$dx + 2.0}]} {
        set dy [expr {$radius - abs($dx)}]
        foreach sign {1 -1} {
            set point [list [expr {$cx + $dx}] [expr {$cy + $sign * $dy}]]
            if {[free_point {*}$point]} { lappend points $point }
            if {$dy == 0} break
        }
    }
    return $points
}

# a tap's sinks, their mean place moved to the nearest free point; "" for fewer than 24 sinks
proc tap_target {tap} {
    global free gate_taps block
    set members {}
    if {[dict exists $free $tap]} { set members [dict get $free $tap] }
    dict for {gate gate_tap} $gate_taps {
        if {$gate_tap ne $tap} continue
        foreach load [[[[$block findInst $gate] findITerm GCLK] getNet] getITerms] {
            if {![$load isOutputSignal]} { lappend members $load }
        }
    }
    if {[llength $members] < 24} {
        puts "trunk: no tap $tap ([llength $members] sinks go to the nearest tap)"
        return ""
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach term $members {
        lassign [centre_of [$term getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set target [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    if {![free_point {*}$target]} {
        set best ""
        foreach radius {2 4 6 8 10 14 18 24 30} {
            foreach point [ring $target $radius] {
                set best $point
                break
            }
            if {$best ne ""} break
        }
        set target $best
    }
    return $target
}

# the first two hops of a matched branch from the root, ending one third hop from END
proc matched_start {end} {
    global hops root_point
    lassign $hops hop0 hop1 hop2 hop3
    set best ""
    foreach second [ring $end $hop2] {
        foreach first [ring $root_point $hop0] {
            set mismatch [expr {abs([distance $first $second] - $hop1)}]
            if {$best eq "" || $mismatch < [lindex $best 0]} { set best [list $mismatch $first $second] }
        }
    }
    return $best
}

# the middle of a hop: a free point as far from either end, on a shortest path between them
proc hop_middle {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    set half [expr {[distance $from $to] / 2.0}]
    set best ""
    for {set x [expr {min($x1, $x2)}]} {$x <= max($x1, $x2)} {set x [expr {$x + 1.0}]} {
        for {set y [expr {min($y1, $y2)}]} {$y <= max($y1, $y2)} {set y [expr {$y + 1.0}]} {
            if {![free_point $x $y]} continue
            set off [expr {abs([distance $from [list $x $y]] - $half)}]
            if {$best eq "" || $off < [lindex $best 0]} { set best [list $off [list $x $y]] }
        }
    }
    if {$best eq ""} { error "trunk: no free point between ($x1, $y1) and ($x2, $y2)" }
    return [lindex $best 1]
}

set region_taps [dict create]
lassign $hops hop0 hop1 hop2 hop3
foreach tap {se sw} {
    set target [tap_target $tap]
    if {$target eq ""} continue
    set best ""
    foreach third [ring $target $hop3] {
        set start [matched_start $third]
        if {$start eq ""} continue
        if {$best eq "" || [lindex $start 0] < [lindex $best 0]} { set best [concat $start [list $third]] }
        if {[lindex $best 0] < 2} break
    }
    if {$best eq ""} { error "trunk: no matched branch for tap $tap" }
    lassign $best mismatch first second third
    set net [add_buffer clk_trunk_${tap}_0 $root_net $first $trunk_cell]
    set net [add_buffer clk_trunk_${tap}_0_mid $net [hop_middle $first $second] $trunk_cell]
    set net [add_buffer clk_trunk_${tap}_1 $net $second $trunk_cell]
    set net [add_buffer clk_trunk_${tap}_2 $net $third $trunk_cell]
    add_buffer clk_tap_$tap $net $target $trunk_cell
    dict set taps $tap $target
    puts [format "trunk: tap %s at (%.1f, %.1f) um, matched branch off by %.1f um" $tap {*}$target $mismatch]
}

# The pocket's split buffer ends a matched branch of four hops, so it stands at least
# hop1 - hop0 - hop2 - hop3 (about 52 um) from the root, in the pocket. Its place is the free point
# that leaves its taps (the pocket's and the south band middle's) nearest and equally far, among
# those that a branch reaches within 4 um of the hops' lengths.
set pocket_taps {}
foreach tap {cw ce s} {
    set target [tap_target $tap]
    if {$target ne ""} { dict set pocket_taps $tap $target }
}
if {[dict size $pocket_taps]} {
    set guide_bottom $guide_top
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            set guide_bottom [expr {min($guide_bottom, [[$inst getBBox] yMin] / double($dbu))}]
        }
    }
    set reach [expr {$hop1 - $hop0 - $hop2 - $hop3}]
    set candidates {}
    for {set x [expr {ceil($column_west) + 2}]} {$x <= $column_east - 2} {set x [expr {$x + 2.0}]} {
        for {set y [expr {ceil($mouth_y) + 2}]} {$y <= $guide_bottom - 2} {set y [expr {$y + 2.0}]} {
            if {![free_point $x $y] || [distance [list $x $y] $root_point] < $reach + 2} continue
            set lengths [lmap {tap target} $pocket_taps {distance [list $x $y] $target}]
            set longest [tcl::mathfunc::max {*}$lengths]
            set shortest [tcl::mathfunc::min {*}$lengths]
            lappend candidates [list [expr {$longest + 2 * ($longest - $shortest)}] [list $x $y]]
        }
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 299] {
        lassign $candidate cost point
        foreach third [ring $point $hop3] {
            set start [matched_start $third]
            if {$start eq ""} continue
            if {$best eq "" || [lindex $start 0] < [lindex $best 0]} {
                set best [concat $start [list $third $point $cost]]
            }
            if {[lindex $best 0] < 2} break
        }
        if {$best ne "" && [lindex $best 0] <= 4} break
    }
    if {$best eq ""} { error "trunk: no matched branch for the pocket" }
    lassign $best mismatch first second third pocket_point cost
    set net [add_buffer clk_trunk_p_0 $root_net $first $trunk_cell]
    set net [add_buffer clk_trunk_p_0_mid $net [hop_middle $first $second] $trunk_cell]
    set net [add_buffer clk_trunk_p_1 $net $second $trunk_cell]
    set net [add_buffer clk_trunk_p_2 $net $third $trunk_cell]
    set net [add_buffer clk_trunk_p $net $pocket_point $trunk_cell]
    puts [format "trunk: pocket split at (%.1f, %.1f) um, %.1f um from the root, matched branch off by %.1f um" \
        {*}$pocket_point [distance $pocket_point $root_point] $mismatch]
    dict for {tap target} $pocket_taps {
        add_buffer clk_tap_$tap $net $target $trunk_cell
        dict set taps $tap $target
        puts [format "trunk: tap %s at (%.1f, %.1f) um, %.1f um below the pocket split" $tap {*}$target [distance $pocket_point $target]]
    }
}

# each tap: the gate copies on its net, the ungated registers behind a buffer that matches a gate
set tap_of {}
proc nearest_tap {point} {
    set best ""
    dict for {tap place} $::taps {
        if {$best eq "" || [distance $point $place] < [distance $point [dict get $::taps $best]]} { set best $tap }
    }
    return $best
}
dict for {gate tap} $gate_taps {
    [$block findInst $gate] swapMaster [[ord::get_db] findMaster $gate_cell]
    if {![dict exists $taps $tap]} { set tap [nearest_tap [centre_of [$block findInst $gate]]] }
    set inst [$block findInst $gate]
    [$inst findITerm CLK] connect [$block findNet clk_tap_${tap}_net]
    place_cell $inst [dict get $taps $tap]
    $inst setPlacementStatus PLACED
}
dict for {region terms} $free {
    foreach term $terms {
        set tap $region
        if {![dict exists $taps $tap]} { set tap [nearest_tap [centre_of [$term getInst]]] }
        dict lappend tap_of $tap $term
    }
}
set clock_nets {}
dict for {tap place} $taps {
    set tap_net [$block findNet clk_tap_${tap}_net]
    set free_net [add_buffer clk_tap_${tap}_free $tap_net $place $free_cell]
    [$block findInst clk_tap_${tap}_free] setPlacementStatus PLACED
    set count 0
    if {[dict exists $tap_of $tap]} {
        foreach term [dict get $tap_of $tap] {
            $term connect $free_net
            incr count
        }
    }
    lappend clock_nets [$free_net getName]
    set copies {}
    foreach term [$tap_net getITerms] {
        set inst [$term getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend copies [$inst getName]
            lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    puts [format "trunk: tap %-3s %5d ungated sinks, gates: %s" $tap $count [join $copies {, }]]
}

# SRAM gates on the ungated tree of their tap, until they join it after the tree is built
set placed_gates {}
foreach entry $::sram_gates {
    lassign $entry name net
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $gate_cell]
    if {$net eq ""} {
        set macro_point [centre_of $inst]
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} { set macro_point [centre_of [$load getInst]] }
        }
        set tap [region {*}$macro_point]
        if {![dict exists $taps $tap]} { set tap [nearest_tap $macro_point] }
        set net [$block findNet clk_tap_${tap}_free_net]
        [$inst findITerm CLK] disconnect
    }
    lappend placed_gates [list $name $net]
}
set ::sram_gates $placed_gates

# the trunk's nets and cells are kept out of the tree builder and every repair step
global_connect
foreach net [$block getNets] {
    if {[regexp {^clk_(pix_root|trunk_.*)_net$} [$net getName]]} { $net setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
    if {[regexp {^clk_(pix_root$|trunk_|tap_[a-z0-9]+$)} [$inst getName]]} { $inst setDoNotTouch 1 }
}
[[$block findBTerm clk_pix] getNet] setDoNotTouch 1
# clk_reg's tree is built as before; left off the list, its 196 registers got none, and the ECO
# stage put 196 slew buffers on their clock pins (run 47)
lappend clock_nets [[[$block findBTerm clk_reg] getNet] getName]

# The builder's default clusters gave leaves of 7 to 19 sinks and four levels under a gate of
# 1,268 registers (run 47); clusters of up to 30 sinks within 60 um give three (run 50). Leaves of
# up to 40 sinks within 80 um saw up to 65.2 ps of clock slew at TT when routed (release run 54).
# The builder splits the net list at spaces, so the names go in as they are, without list quoting.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $tree_cells \
    -sink_clustering_size 30 -sink_clustering_max_diameter 60 -clk_nets [join $clock_nets " "]]
puts "trunk: [llength $clock_nets] nets for the local trees: $clock_nets"
