# Chains 0 to 14 take the clk_pix flops and chain 15 the clk_reg flops, so that no chain
# crosses a domain. SDFH has only QN, so each stage shifts in the inverse of the one before it.
set block [ord::get_db_block]

source [file join $::env(FLOW_DIR) clock_trace.tcl]

# up the west half of a group and back down its east half, so both ends sit near the south edge
proc serpentine {flops} {
    set by_x [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -command {apply {{a b} {expr {[centre_y $a] - [centre_y $b]}}}} [lrange $by_x 0 $half-1]]
    set down [lsort -command {apply {{a b} {expr {[centre_y $b] - [centre_y $a]}}}} [lrange $by_x $half end]]
    return [concat $up $down]
}

# Consecutive flops share a clock tree wherever the strip allows: the flops are grouped by the
# clock gate that they sit behind, each group in a serpentine, so a chain changes tree only
# between groups. Both ends are port registers in the functional mode, whose clock arrivals
# must stay within 5 % of the period of their mean, so each chain starts and ends on the
# southernmost ungated flops, beside the scan pins, with the ungated group after the first. A
# chain never ends on a synchronizer's first stage, whose output then reaches a port.
proc chain_order {flops} {
    set groups [dict create]
    foreach inst $flops { dict lappend groups [clock_gate [$inst findITerm CLK]] $inst }
    set ungated {}
    if {[dict exists $groups ""]} {
        set ungated [lsort -command {apply {{a b} {expr {[centre_y $a] - [centre_y $b]}}}} [dict get $groups ""]]
        dict unset groups ""
    }
    set first {}
    set last {}
    if {[llength $ungated] >= 2} {
        set first [list [lindex $ungated 0]]
        set ungated [lrange $ungated 1 end]
        foreach inst $ungated {
            if {![string match *sync_first* [$inst getName]]} {
                set last [list $inst]
                set ungated [lsearch -all -inline -not -exact $ungated $inst]
                break
            }
        }
    }
    set chain [concat $first [serpentine $ungated]]
    foreach gate [lsort [dict keys $groups]] {
        set chain [concat $chain [serpentine [dict get $groups $gate]]]
    }
    if {![llength $last]} {
        for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
            if {![string match *sync_first* [[lindex $chain $index] getName]]} { set last $index; break }
        }
        if {![llength $last]} { error "scan_stitch: a chain holds only synchronizer first stages" }
        set last [list [lindex $chain $last]]
        set chain [lsearch -all -inline -not -exact $chain [lindex $last 0]]
    }
    return [concat $chain $last]
}

# the places where a chain passes from one clock tree to another
proc tree_changes {chain} {
    set changes 0
    set previous [clock_gate [[lindex $chain 0] findITerm CLK]]
    foreach inst [lrange $chain 1 end] {
        set gate [clock_gate [$inst findITerm CLK]]
        if {$gate ne $previous} { incr changes }
        set previous $gate
    }
    return $changes
}

proc stitch {chain index} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
            $output connect $previous
        }
    }

    # the port leaves its tie cell, which is removed once it drives nothing
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old eq "NULL" || [llength [$old getBTerms]]} return
    set loads 0
    set drivers {}
    foreach term [$old getITerms] {
        if {[$term getIoType] eq "OUTPUT"} { lappend drivers [$term getInst] } else { incr loads }
    }
    if {$loads} return
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $old
}

# registers by domain
set pixel {}
set register {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_port [$inst findITerm CLK]] {
        clk_pix { lappend pixel $inst }
        clk_reg { lappend register $inst }
        default { error "scan_stitch: [$inst getName] is clocked by neither clk_pix nor clk_reg" }
    }
}
if {[llength $pixel] < 15 || [llength $register] < 1} {
    error "scan_stitch: [llength $pixel] clk_pix and [llength $register] clk_reg flops"
}

# fifteen strips of equal count across the block, west to east
set pixel [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $pixel]
set count [llength $pixel]
set strips {}
for {set index 0} {$index < 15} {incr index} {
    set first [expr {$index * $count / 15}]
    set last [expr {($index + 1) * $count / 15 - 1}]
    lappend strips [lrange $pixel $first $last]
}

# A strip with fewer than two ungated flops (the outer strips hold only the raw buffer's gated
# flops) takes the two nearest from the next strip inwards, so that its chain can start and end
# on the ungated tree.
proc ungated_flops {flops} {
    return [lmap inst $flops { expr {[gated [$inst findITerm CLK]] ? [continue] : $inst} }]
}
for {set index 0} {$index < 15} {incr index} {
    if {[llength [ungated_flops [lindex $strips $index]]] >= 2} continue
    set step [expr {$index < 7 ? 1 : -1}]
    for {set other [expr {$index + $step}]} {$other >= 0 && $other < 15} {incr other $step} {
        set spare [ungated_flops [lindex $strips $other]]
        if {[llength $spare] >= 4} break
    }
    if {$other < 0 || $other >= 15} { error "scan_stitch: no ungated flops to lend to strip $index" }
    # the ones nearest the borrowing strip
    set spare [lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $spare]
    set lent [expr {$step > 0 ? [lrange $spare 0 1] : [lrange $spare end-1 end]}]
    set kept [lindex $strips $other]
    foreach inst $lent { set kept [lsearch -all -inline -not -exact $kept $inst] }
    lset strips $other $kept
    lset strips $index [concat [lindex $strips $index] $lent]
    puts "scan_stitch: strip $index takes two ungated flops from strip $other"
}

set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
for {set index 0} {$index < 15} {incr index} {
    set chain [chain_order [lindex $strips $index]]
    stitch $chain $index
    set ends [lmap inst [list [lindex $chain 0] [lindex $chain end]] {
        expr {[gated [$inst findITerm CLK]] ? "gated" : "ungated"}
    }]
    puts "scan_stitch: chain $index starts and ends on [join $ends { and }] flops, [tree_changes $chain] changes of clock tree"
    puts $report "chain $index clk_pix [llength $chain]: [lmap inst $chain {$inst getName}]"
}
set chain [chain_order $register]
stitch $chain 15
puts $report "chain 15 clk_reg [llength $chain]: [lmap inst $chain {$inst getName}]"
close $report
puts "scan_stitch: [llength $pixel] clk_pix flops in chains 0 to 14, [llength $register] clk_reg flops in chain 15"
