# usage: DATABASE=5_4_eco.odb SPEF=eco.spef REPORT=eco.txt HOLD_DRC=eco_route_drc.rpt \
#        SWAPS=eco_swaps.txt openroad -exit flow/eco_hold.tcl
# (after flow/eco_apply.tcl; the Makefile's eco stage sets PLATFORM_DIR, REMOSAIC_SDC)

proc note {text} {
    puts "eco_hold: $text"
    set channel [open $::env(REPORT) a]
    puts $channel $text
    close $channel
}

# Liberty at both corners
source [file join [file dirname [info script]] eco_corners.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]

# The parasitics are those that flow/eco.tcl extracted before its swaps, which change no wire.
# Nothing is extracted in this session, since extraction drops the router's patches from the
# wires in memory and the database is written at the end. The constraints follow them, as in
# flow/eco.tcl, so that the port budgets' reference is chosen on the same arrivals.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(REMOSAIC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

set hold_margin 10
set setup_margin 5
# setup slack that an endpoint must keep for one more buffer, its delay at the slow corner
set buffer_setup 45
set buffer_cell BUFx2_ASAP7_75t_R

proc pin_slack {side ports delay corner} {
    set ends [find_timing_paths $side [get_ports $ports] -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return nan }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc figures {tag} {
    note [format "%s: setup WNS %.1f ps, hold WNS %.1f ps at the slow corner, %.1f ps at the fast one" $tag \
        [worst_slack -max] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
    note [format "%s: pixel pins, setup %+.1f ps in, %+.1f ps out, hold at the fast corner %+.1f ps in, %+.1f ps out" $tag \
        [pin_slack -from pix_in_* max slow] [pin_slack -to pix_out_* max slow] \
        [pin_slack -from pix_in_* min fast] [pin_slack -to pix_out_* min fast]]
}
figures "hold step, before"

set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers} { lappend fillers [$master getName] }
}
remove_fillers
global_route -start_incremental

set dbu [$block getDbUnitsPerMicron]
set touched {}

# the nets of the clock leaves that the port round moved onto a copy of a tree buffer
# (flow/eco.tcl): the leaf's old net, the copy's input net and its output net
set channel [open $::env(SWAPS)]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] ne "copy"} continue
    lassign $line - leaf driver copy old
    set copy_inst [$block findInst $copy]
    if {$copy_inst eq "NULL"} { error "eco_hold: no instance $copy" }
    foreach net [list [$block findNet $old] [[$copy_inst findITerm A] getNet] [[$copy_inst findITerm Y] getNet]] {
        if {$net eq "NULL"} { error "eco_hold: a net of $copy is missing" }
        lappend touched $net
    }
    note "clock leaf $leaf moved onto $copy, a copy of $driver: its nets routed again"
}
close $channel

# Slew misses that the swaps leave: a long wire from a driver already at its fastest flavour, or
# from a port to its buffer (scan_in[5] reached its buffer 150 um away, 355 ps against 320 ps).
# A BUFx4 goes halfway between the driver and each pin over the limit.
set slew_buffer BUFx4_ASAP7_75t_R
set slew_added 0
with_output_to_variable text { report_check_types -max_slew -violators }
foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set source ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set source $term }
    }
    if {$source ne ""} {
        lassign [$source getAvgXY] found source_x source_y
    } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set source_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set source_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign [$iterm getAvgXY] found x y
    lappend touched $net
    insert_buffer -buffer_cell $slew_buffer -load_pins $pin -buffer_name eco_slew_buffer -net_name eco_slew_net \
        -location [list [expr {($source_x + $x) / 2.0 / $dbu}] [expr {($source_y + $y) / 2.0 / $dbu}]]
    lappend touched [$iterm getNet]
    note "slew: [get_full_name $pin] gets a buffer halfway from its driver"
    incr slew_added
}
note "slew buffers: $slew_added"

# hold buffers, each in front of an endpoint pin and placed at it
set inserted 0
set skipped {}
for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_margin]
    # the endpoints are read whole before any buffer goes in, which invalidates the paths
    set names {}
    foreach end $ends {
        set name [get_full_name [$end pin]]
        if {$name ni $names && $name ni $skipped} { lappend names $name }
    }
    if {![llength $names]} break
    set added 0
    foreach name $names {
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup < $setup_margin + $buffer_setup} {
            note "endpoint $name: setup slack [format %.1f $setup] ps leaves no room for a hold buffer"
            lappend skipped $name
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lappend touched [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name eco_hold_buffer \
            -net_name eco_hold_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        lappend touched [$iterm getNet]
        incr added
    }
    note "hold round $round: [llength $names] endpoints under $hold_margin ps, $added buffers"
    incr inserted $added
    if {!$added} break
}
figures "hold step, after $inserted buffers (new nets without parasitics)"

# only the new buffers move
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^(eco_(hold|slew)_buffer|clkbuf_copy_eco_)} [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# The router keeps every net that still has its wires and routes only the others in its first
# passes, so the wires of the nets whose pins changed are taken off.
source [file join [file dirname [info script]] access_rip.tcl]
set ripped [access_rip_nets $block]
if {[llength $ripped]} { note "nets ripped up for access faults of an earlier try: [llength $ripped]" }
set touched [lsort -unique [concat $touched $ripped]]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "nets rerouted: [llength $touched]"

# Ripped up beside a new wire, the root net clk_reg, which has a non-default rule and a port, was
# left open in the fourth iteration (DRT-0206, "pin not visited"), and holding it FIXED changed
# nothing. The nets with a non-default rule and the nets of the ports are therefore routed afresh
# from the first pass, with the touched ones.
set fresh 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getNonDefaultRule] eq "NULL" && ![llength [$net getBTerms]]} continue
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr fresh
}
note "nets with a rule or a port routed afresh: $fresh"
global_route -end_incremental

detailed_route -output_drc $::env(HOLD_DRC) -droute_end_iter 20 -verbose 1

# signal nets of two or more pins without a wire
proc bare_nets {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend found $net
    }
    return $found
}

# The incremental route gives no guide to a leaf copy's output net, which flow/eco_apply.tcl made
# in an earlier session, and the detailed router leaves a net without a guide open and reports no
# marker (release run 71, the second of two copies). Such a net is routed once the others have
# their wires, on the guides of a global route of the block, which the wired nets do not follow.
set bare [bare_nets $block]
if {[llength $bare]} {
    note "nets without a wire after routing: [lmap net $bare { $net getName }]; global route of the block, routed again"
    global_route
    detailed_route -output_drc $::env(HOLD_DRC) -droute_end_iter 20 -verbose 1
    set bare [bare_nets $block]
    if {[llength $bare]} { error "eco_hold: nets without a wire: [lmap net $bare { $net getName }]" }
}
note "nets without a wire after routing: 0"

filler_placement $fillers
global_connect
check_placement

set channel [open $::env(HOLD_DRC)]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
note "router markers after the hold buffers: $markers"
if {$markers} { error "eco_hold: $markers router markers left" }
write_db $::env(DATABASE)
