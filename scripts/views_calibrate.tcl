# usage: CORNER=SS MODEL=raw.lib SDC=LEVEL_model.sdc FLAT=model_SS.txt WORK=dir DELTAS=deltas.txt \
#        PLATFORM_DIR=... CELL=LEVEL NETLIST=6_final.v sta -exit scripts/views_calibrate.tcl
#
# write_timing_model leaves the derates out of every arc (it sets them aside while it measures),
# keeps one clock-to-output delay, the late one, for both checks, and knows nothing of the
# common clock path that a budget counted from a register inside the block shares with the
# capture. This session times the written model against the port budgets, one port at a time,
# and writes for each data port how far its setup and hold slack lie from the flat timing of the
# same session (FLAT, 'portslack' lines): 'delta PORT setup|hold PS', model minus flat.
# scripts/views_calibrate.py then moves the port's arcs by these amounts.
source [file join [file dirname [info script]] views_common.tcl]
set corner $::env(CORNER)
read_corner_libraries $corner
read_liberty $::env(MODEL)
link_model_wrapper $::env(NETLIST) $::env(WORK) $corner
set flat [read_flat_report $::env(FLAT)]
apply_model_constraints $::env(SDC) [dict get $flat arrival]

set channel [open $::env(DELTAS) w]
set faults 0
set count 0
foreach entry [data_ports] {
    lassign $entry name option
    if {![dict exists $flat port $name]} {
        puts "views_calibrate: FAIL: no flat figure for port $name"
        incr faults
        continue
    }
    set port [get_ports $name]
    foreach {check side} {setup max hold min} {
        set model [worst_slack_of $side $option $port]
        set block [dict get $flat port $name $check]
        if {$model eq "none" && $block eq "none"} continue
        if {$model eq "none" || $block eq "none"} {
            puts "views_calibrate: FAIL: port $name $check: model $model, flat $block"
            incr faults
            continue
        }
        puts $channel [format "delta %s %s %.3f" $name $check [expr {$model - $block}]]
        incr count
    }
}
close $channel
if {$faults} { error "views_calibrate: $corner: $faults port figures missing" }
puts "views_calibrate: $corner: $count port figures in $::env(DELTAS)"
