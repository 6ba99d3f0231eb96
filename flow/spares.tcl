# Spare cell groups in the base layers, for functional fixes on the metal and via masks alone.
# Sourced after global placement (flow/release_channels.tcl), once the registers stand where
# detailed placement will leave them within a few microns, and before resizing and detailed
# placement, which place the logic around the groups.
#
# - flow/spare_sites.py chooses the places: a full group on each 40 um grid square of logic, small
#   groups up the raw channels among the read registers, and more full groups until every register
#   is within its reach.
# - Each group's cells stand on free sites of the rows nearest its place, FIRM, so that no later
#   stage moves them; rows are cut under the TSV field and the macro halos, so none stands there.
# - Every combinational input is tied, by the group's own tie cells. The combinational spares,
#   the tie cells and their nets are dont_touch, which keeps them out of every repair step.
# - The flops are the design's scan flop, D tied low, so that each captures 0 in every cycle of
#   func. They are not dont_touch: the tree builder must clock them, and resizing must be free to
#   buffer the scan enable net that reaches them. One is clocked by the clock gate of the unit
#   around it (the gate of the nearest gated register), the other by the ungated tree of the
#   nearest ungated register, or by clk_reg where a clk_reg register stands within 40 um. Each is
#   spliced into a chain of its clock domain between two neighbours near it, so that every scan
#   flop is still in a chain.
#
# The chain report (scan_chains.txt) is written again from the netlist, and the spare map
# (spares.txt: group, place, cells, clock of each flop) is written beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join $::env(FLOW_DIR) clock_trace.tcl]

source [file join $::env(FLOW_DIR) spare_kinds.tcl]
# the widest row span of a group's cells: a full group takes two or three rows
set ::spare_span [expr {round(4.2 * $dbu)}]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    return $master
}

# ---- the places
set sites_in [file join $::env(REPORTS_DIR) spare_sites_in.txt]
set sites_out [file join $::env(REPORTS_DIR) spare_sites.txt]
set channel [open $sites_in w]
set ::spare_registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        puts $channel [format "macro %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set x [expr {[centre_x $inst] / double($dbu)}]
    set y [expr {[centre_y $inst] / double($dbu)}]
    puts $channel [format "cell %.3f %.3f" $x $y]
    if {[string match SDFH* $name]} {
        puts $channel [format "register %s %.3f %.3f" [$inst getName] $x $y]
        lappend ::spare_registers $inst
    }
}
close $channel
set python [expr {[info exists ::env(PYTHON_SPARES)] ? $::env(PYTHON_SPARES) : "python3"}]
puts [exec $python [file join $::env(FLOW_DIR) spare_sites.py] $sites_in $sites_out]

# ---- free sites: the rows by height, and the fixed cells on them
set ::spare_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isFixed] && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend ::spare_taken $y [list [$box xMin] [$box xMax]]
    }
}

proc free_at {y x width} {
    upvar #0 spare_taken taken
    if {![dict exists $taken $y]} { return 1 }
    foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { return 0 }
    }
    return 1
}

# the cells on free sites of the rows nearest (x, y), left to right from x minus half the span
# (kept inside the row piece), up to the span in a row, nearest rows first
proc place_group {cells x y} {
    upvar #0 spare_rows rows spare_taken taken spare_span spare_span
    set heights [lsort -command [list apply {{y a b} {
        set d [expr {abs($a - $y) - abs($b - $y)}]
        expr {$d == 0 ? $a - $b : $d}}} $y] [dict keys $rows]]
    set left $cells
    foreach height [lrange $heights 0 40] {
        if {![llength $left]} break
        foreach segment [dict get $rows $height] {
            lassign $segment x1 x2 orient site
            if {$x2 - $x1 < $spare_span} continue
            set start [expr {min(max($x - $spare_span / 2, $x1), $x2 - $spare_span)}]
            if {abs($start + $spare_span / 2 - $x) > 20000} continue
            set cursor [expr {$x1 + int(ceil(double($start - $x1) / $site)) * $site}]
            set end [expr {$start + $spare_span}]
            while {[llength $left]} {
                set inst [lindex $left 0 0]
                set width [[$inst getMaster] getWidth]
                while {$cursor + $width <= $end && ![free_at $height $cursor $width]} { incr cursor $site }
                if {$cursor + $width > $end} break
                $inst setOrient $orient
                $inst setLocation $cursor $height
                $inst setPlacementStatus FIRM
                dict lappend taken $height [list $cursor [expr {$cursor + $width}]]
                incr cursor $width
                set left [lrange $left 1 end]
            }
        }
    }
    if {[llength $left]} { error "spares: no free sites for [llength $left] cells near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])" }
}

# ---- the nearest register of a kind
proc nearest_register {x y test} {
    upvar #0 spare_registers registers
    set best ""
    set best_distance 0
    foreach inst $registers {
        if {![{*}$test $inst]} continue
        set distance [expr {abs([centre_x $inst] - $x) + abs([centre_y $inst] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spares: no register for $test" }
    return $best
}
set ::is_gated [dict create]
foreach inst $::spare_registers { dict set ::is_gated $inst [gated [$inst findITerm CLK]] }
set ::is_register_clock [dict create]
foreach inst $::spare_registers { dict set ::is_register_clock $inst [expr {[clock_port [$inst findITerm CLK]] eq "clk_reg"}] }
proc gated_register {inst} { dict get $::is_gated $inst }
proc free_register {inst} { expr {![dict get $::is_gated $inst]} }
proc free_reg_register {inst} { expr {![dict get $::is_gated $inst] && [dict get $::is_register_clock $inst]} }
proc distance_to {inst x y} { expr {abs([centre_x $inst] - $x) + abs([centre_y $inst] - $y)} }

# ---- the chains: each register's successor on its QN net, an SI pin (the last register of a
# chain drives its port's buffer, and no spare goes after it)
proc chain_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return "" }
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "SI"} { return [list $net $term] }
    }
    return ""
}

# Splice the spare flop in between a register of its clock domain and that register's successor
# where the two wires to them are shortest, a register on another clock net counting
# spare_tree_change more, so that its scan wires stay short: a long one had the resizer widen
# spare flops over their neighbours, splicing only beside registers of the same clock net left
# ungated spares among gated logic up to 236 um from their successor, and the insertion that
# lengthens the chain least put spares on the chain's long hops between clock gates.
set ::spare_tree_change [expr {20 * $dbu}]
set ::spare_domain [dict create]
foreach inst $::spare_registers {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $::spare_domain $net]} { dict set ::spare_domain $net [clock_port [$inst findITerm CLK]] }
}
proc splice {spare} {
    upvar #0 spare_registers registers
    set clock [[$spare findITerm CLK] getNet]
    set x [centre_x $spare]
    set y [centre_y $spare]
    set best ""
    set best_cost 0
    set domain [dict get $::spare_domain [[$spare findITerm CLK] getNet]]
    foreach inst $registers {
        set net [[$inst findITerm CLK] getNet]
        if {[dict get $::spare_domain $net] ne $domain} continue
        set successor [chain_successor $inst]
        if {$successor eq ""} continue
        set next [[lindex $successor 1] getInst]
        set ix [centre_x $inst]
        set iy [centre_y $inst]
        set nx [centre_x $next]
        set ny [centre_y $next]
        set cost [expr {abs($ix - $x) + abs($iy - $y) + abs($x - $nx) + abs($y - $ny)}]
        if {$net ne $clock} { set cost [expr {$cost + $::spare_tree_change}] }
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "spares: no chained register on [$clock getName] for [$spare getName]" }
    lassign [chain_successor $best] net next
    $next disconnect
    [$spare findITerm SI] connect $net
    set output [odb::dbNet_create [ord::get_db_block] "[$spare getName]_scan"]
    [$spare findITerm QN] connect $output
    $next connect $output
    return $best
}

# ---- the groups
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
if {$vdd eq "NULL" || $vss eq "NULL"} { error "spares: no VDD or VSS net" }
set map [open [file join $::env(REPORTS_DIR) spares.txt] w]
puts $map "# spare map: group kind x y (um, the group's place) then its cells as name master,\n# then each flop's clock net and the register it follows in its chain"
set channel [open $sites_out]
set groups 0
set cells 0
set full 0
set small 0
set flops {}
foreach line [split [string trim [read $channel]] \n] {
    lassign $line group kind x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set list [expr {$kind eq "full" ? $::spare_full : $::spare_channel}]
    # A group with no gated register within 40 um has no gated unit around it (the pixel output's
    # launch registers at the east edge): its second flop is ungated too, as dff_free_1. Clocked
    # behind the raw buffer's gate 70 um away, such a flop's leaf hung 88 um of wire from its buffer
    # and its clock pin saw 61.0 ps of slew at TT against 60 ps (the first build of release 1.4).
    set gated [nearest_register $x $y gated_register]
    if {[distance_to $gated $x $y] > 40 * $dbu} {
        set list [string map {dff_gated dff_free_1} $list]
    }
    incr [expr {$kind eq "full" ? "full" : "small"}]
    set made {}
    foreach {cell master} $list {
        set inst [odb::dbInst_create $block [spare_master $master] "spare_${group}_$cell"]
        [$inst findITerm VDD] connect $vdd
        [$inst findITerm VSS] connect $vss
        lappend made [list $inst $cell]
    }
    place_group $made $x $y
    set low [odb::dbNet_create $block "spare_${group}_lo"]
    [[$block findInst "spare_${group}_tielo"] findITerm L] connect $low
    set high NULL
    if {[$block findInst "spare_${group}_tiehi"] ne "NULL"} {
        set high [odb::dbNet_create $block "spare_${group}_hi"]
        [[$block findInst "spare_${group}_tiehi"] findITerm H] connect $high
    }
    # NAND2 inputs high where the group has a tie-high cell, every other input low
    foreach pair $made {
        lassign $pair inst cell
        if {[string match dff_* $cell]} continue
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            if {[string match nand2_* $cell] && $high ne "NULL"} { $term connect $high } else { $term connect $low }
        }
        $inst setDoNotTouch 1
    }
    set text "$group $kind [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]"
    foreach pair $made {
        lassign $pair inst cell
        append text " [$inst getName] [[$inst getMaster] getName]"
        incr cells
    }
    puts $map $text
    # the flops
    foreach {cell test} {dff_gated gated_register dff_free_1 free_register dff_free free_register} {
        set inst [$block findInst "spare_${group}_$cell"]
        if {$inst eq "NULL"} continue
        set neighbour [nearest_register [centre_x $inst] [centre_y $inst] $test]
        # by the register port, the ungated flop goes on clk_reg
        if {[string match dff_free* $cell]} {
            set register_port [nearest_register [centre_x $inst] [centre_y $inst] free_reg_register]
            if {[distance_to $register_port [centre_x $inst] [centre_y $inst]] <= 40 * $dbu} { set neighbour $register_port }
        }
        [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
        [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
        [$inst findITerm D] connect $low
        lappend flops $inst
    }
    $low setDoNotTouch 1
    if {$high ne "NULL"} { $high setDoNotTouch 1 }
    incr groups
}
close $channel

foreach inst $flops {
    set after [splice $inst]
    lappend ::spare_registers $inst
    set clock [clock_port [$inst findITerm CLK]]
    set gate [clock_gate [$inst findITerm CLK]]
    puts $map "flop [$inst getName] $clock [expr {$gate eq "" ? "ungated" : "gate $gate"}] net [[[$inst findITerm CLK] getNet] getName] after [$after getName]"
}
close $map
puts "spares: $groups groups ($full full, $small up the raw channels), $cells cells, [llength $flops] flops spliced into their chains"

# ---- the chain report, written again from the netlist
set report [file join $::env(REPORTS_DIR) scan_chains.txt]
set channel [open $report]
set old [split [string trim [read $channel]] \n]
close $channel
set channel [open $report w]
foreach line $old {
    if {![regexp {^chain ([0-9]+) (\S+) [0-9]+:} $line -> index domain]} { error "spares: unread chain report line: $line" }
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    # the port's own buffer (buffer_ports) may stand between the port and the first flop
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
            set net [[[$term getInst] findITerm Y] getNet]
        }
    }
    set chain {}
    while 1 {
        set next ""
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getName] eq "SI"} { set next [$term getInst] }
        }
        if {$next eq ""} break
        lappend chain [$next getName]
        if {[llength $chain] > 100000} { error "spares: chain $index does not end" }
        set net [[$next findITerm QN] getNet]
    }
    # the port's own buffer (buffer_ports) may stand between the last flop and the port
    set ends [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach term [$net getITerms] {
        if {![$term isInputSignal] || ![string match BUF* [[[$term getInst] getMaster] getName]]} continue
        set output [[[$term getInst] findITerm Y] getNet]
        if {$output ne "NULL"} { lappend ends {*}[lmap bterm [$output getBTerms] {$bterm getName}] }
    }
    if {[lsearch -exact $ends "scan_out\[$index\]"] < 0} {
        error "spares: chain $index does not reach scan_out\[$index\]"
    }
    puts $channel "chain $index $domain [llength $chain]: $chain"
}
close $channel
