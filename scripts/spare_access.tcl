# Router access to the spare cells: every signal pin of every spare (spare_*) has an access point
# for the detailed router, as a metal-only change will need when it connects the pin. The router
# computes access points only for pins on a net, and a spare's output hangs free, so in this
# session (nothing is written) each free spare pin is put on a probe net of its own, the spares'
# dont_touch lifted to allow that, and the router's pin access runs over the whole block on the
# flow's routing layers.
#
# usage: DATABASE=6_final.odb openroad -exit scripts/spare_access.tcl
# Fails when a spare pin has no access point, or when the database holds no spare.
proc fail {text} { puts "FAIL: $text"; exit 1 }
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} { fail "no database; set DATABASE to a routed .odb" }
read_db $::env(DATABASE)
set block [ord::get_db_block]

set spares {}
set probes 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lappend spares $inst
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} continue
        $inst setDoNotTouch 0
        $iterm connect [odb::dbNet_create $block spare_access_probe_[incr probes]]
    }
}
if {![llength $spares]} { fail "no spare cell in $::env(DATABASE)" }

# the flow's signal layers (flow/floorplan.mk: MIN_ROUTING_LAYER M2, MAX_ROUTING_LAYER M6)
set_routing_layers -signal M2-M6
pin_access

set pins 0
set missing {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        incr pins
        if {![llength [$iterm getPrefAccessPoints]]} { lappend missing [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
if {[llength $missing]} {
    fail "[llength $missing] of $pins spare pins have no access point: [lrange $missing 0 19]"
}
puts "PASS: all $pins signal pins of [llength $spares] spares have an access point ($probes free pins probed)"
