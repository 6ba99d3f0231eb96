# A metal-only change on the base's final database: the change's edit script connects spare
# cells and existing nets, the new paths are timed at the slow and the fast corner before routing,
# and the changed nets are routed as the ECO stage's hold step routes its nets, without its fill
# commands. No cell is added, removed, resized, swapped or moved, so the base's ECO rounds (flavour
# swaps, the port round, hold buffers) do not run: a change whose new paths miss setup at SS or
# hold at FF is not a metal-only change, and the session stops.
#
# usage: BASE=6_final.odb EDITS=eco/NAME/edits.tcl OUTPUT=5_route.odb REPORT=change.txt \
#        ROUTE_DRC=change_route_drc.rpt SPEF=change.spef openroad -exit flow/change.tcl
# (the Makefile's change stage sets PLATFORM_DIR, RCX_RULES and REMOSAIC_SDC)

proc note {text} {
    puts "change: $text"
    set channel [open $::env(REPORT) a]
    puts $channel $text
    close $channel
}
close [open $::env(REPORT) w]

source [file join [file dirname [info script]] eco_corners.tcl]
read_db $::env(BASE)
set block [ord::get_db_block]
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set ::clock_tree_built 1
read_sdc $::env(REMOSAIC_SDC)
set_propagated_clock [all_clocks]

# the base layers as they stand: each cell's master, place and orientation
proc base_layers {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set before [base_layers]

# ---- the edits, inside the global router's incremental session, which must see every net that
# they make or change: nets made before it opens get no route guides, and the detailed router then
# leaves them unrouted without a marker (two open nets on the trial change's first build)
global_route -start_incremental
source [file join [file dirname [info script]] change_edits.tcl]
note "edit script $::env(EDITS)"
source $::env(EDITS)
set after [base_layers]
if {[dict size $after] != [dict size $before]} {
    error "change: the edits changed the cell count from [dict size $before] to [dict size $after]: not a metal-only change"
}
dict for {name entry} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
        error "change: the edits changed $name: not a metal-only change"
    }
}
set nets {}
foreach net $::change_nets {
    if {$net ni $nets} { lappend nets $net }
}
note "spares taken: [lsort $::change_spares]"
note "nets changed: [lsort [lmap net $nets {$net getName}]]"
note "cells: [dict size $after], as in the base"

# the new paths: the worst setup path at SS and hold path at FF through each changed signal net
proc cell_named {name} { return [get_cells [string map {[ \\[ ] \\]} $name]] }
proc net_named {name} { return [get_nets [string map {[ \\[ ] \\]} $name]] }
proc path_table {tag} {
    global nets
    set failed 0
    foreach net $nets {
        set name [$net getName]
        if {[regexp {^spare_.*_(lo|hi)$} $name]} continue
        set row [format "%-44s" $name]
        foreach {delay corner} {max slow min fast} {
            set ends [find_timing_paths -through [net_named $name] -path_delay $delay -corner $corner \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                append row [format "  %s %s: no path" $corner $delay]
                continue
            }
            set end [lindex $ends 0]
            set slack [sta::time_sta_ui [$end slack]]
            if {$slack < 0} { incr failed }
            append row [format "  %s %s %+7.1f ps to %s" [expr {$corner eq "slow" ? "SS" : "FF"}] \
                [expr {$delay eq "max" ? "setup" : "hold"}] $slack [get_full_name [$end pin]]]
        }
        note "$tag: $row"
    }
    return $failed
}

# before routing: wires estimated from the placement
estimate_parasitics -placement
set failed [path_table "before routing"]
if {$failed} {
    error "change: $failed new paths miss setup at SS or hold at FF before routing, and no cell may be added: not a metal-only change"
}

# ---- routing, as the hold step routes (flow/eco_hold.tcl), without its fill commands
foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "nets rerouted for the change: [llength $nets]"
source [file join [file dirname [info script]] access_rip.tcl]
set ripped [access_rip_nets $block]
foreach net $ripped {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {[llength $ripped]} { note "nets ripped up for access faults of an earlier try: [llength $ripped]" }
# the root net clk_reg, ripped up beside a new wire, was left open (DRT-0206) in an earlier ECO
# round, so the nets with a non-default rule and the nets of the ports are routed afresh too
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

# a pin without an access point (DRT-1231) stops the router: flow/access_retry.sh then runs the
# session again with that pin's net ripped up too (flow/access_rip.tcl, above)
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter 20 -verbose 1

# markers: the ECO stage's supply stack guard, one more route, and a stop on any left
proc markers {} {
    set channel [open $::env(ROUTE_DRC)]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}
set count [markers]
note "router markers after the change's route: $count"
if {$count} {
    source [file join [file dirname [info script]] eco_markers.tcl]
    if {$left} { error "change: $left router markers that no supply stack explains; the block is not timed" }
    detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter 20 -verbose 1
    set count [markers]
    note "router markers after the second route: $count"
    if {$count} { error "change: $count router markers left; the block is not timed" }
}
check_placement

# every changed net with two pins or more has wires
set unrouted {}
foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} { error "change: changed nets left without wires: $unrouted" }
note "every changed net is routed"

# The database is written before extraction, which drops the router's patches from the wires in
# memory (flow/eco.tcl).
write_db $::env(OUTPUT)

# after routing: the changed nets with parasitics extracted from their wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
set failed [path_table "after routing"]
note "new paths missing setup at SS or hold at FF after routing: $failed"
if {$failed} { error "change: $failed new paths miss setup at SS or hold at FF after routing: not a metal-only change" }
