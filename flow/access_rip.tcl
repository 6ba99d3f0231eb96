# Nets whose pins the router found without an access point (DRT-1231) in an earlier try of the
# same step: flow/access_retry.sh names the pins in RIP_PINS, and their nets' wires are taken off
# here, before global_route -end_incremental, so that they get guides and pin access afresh. An
# ECO's detailed route can stop so on nets that no edit touched (a spare's tied input, next to a
# new hold buffer, in a build with another placement density).
proc access_rip_nets {block} {
    set nets {}
    if {![info exists ::env(RIP_PINS)]} { return $nets }
    # the router names pins with escaped brackets, as the database does, so the list is split at
    # spaces rather than read as a Tcl list, which would drop the backslashes
    foreach name [split [string trim $::env(RIP_PINS)] " "] {
        if {$name eq ""} continue
        if {![regexp {^(.+)/([^/]+)$} $name -> inst_name term_name]} { error "RIP_PINS: $name is no pin" }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "RIP_PINS: no instance $inst_name" }
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "RIP_PINS: $name has no net" }
        lappend nets [$iterm getNet]
    }
    return [lsort -unique $nets]
}
