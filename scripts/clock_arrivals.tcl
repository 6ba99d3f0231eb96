# usage: DATABASE=db.odb MODE=func CORNER=SS CLOCK_TREE_BUILT=1 [SPEF=routed.spef] \
#        openroad -exit scripts/clock_arrivals.tcl
# Mean, least and greatest clock arrival at the registers and macros of each clock tree (the
# clock net that the tree builder buffered), after scripts/report_timing.tcl has loaded the
# database; with SPEF the routed parasitics replace the placement estimate. Each arrival is the
# late one, with the constraints' derate (1.05) and driving cell (BUFx2 at the clock pin). A diagnosis report,
# not a check.
set ::env(PATHS) 1
source [file join [file dirname [file normalize [info script]]] report_timing.tcl]
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) }

set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} continue
    set clock_term ""
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] in {CLK clk}} { set clock_term $term }
    }
    if {$clock_term eq "" || [$clock_term getNet] eq "NULL"} continue
    regsub {^clknet_[0-9_]*(leaf_[0-9]+_)?} [[$clock_term getNet] getName] {} group
    if {[string match fakeram* $master]} { set group "macros on $group" }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==[[$clock_term getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    dict lappend groups $group $arrival
}
puts [format "%-40s %6s %8s %8s %8s" tree sinks mean least greatest]
foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    puts [format "%-40s %6d %8.1f %8.1f %8.1f" $group [llength $values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
