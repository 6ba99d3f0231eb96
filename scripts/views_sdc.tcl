source [file join [file dirname [info script]] views_common.tcl]
define_corners SS FF
read_corner_libraries SS SS
read_corner_libraries FF FF
read_verilog $::env(NETLIST)
link_design $::env(CELL)
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)

# the project's constraints as the routed block sees them, with the tree built; both corners
# are loaded so that each reference pin lies near the mean clock arrival at either
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(REMOSAIC_SDC)
set_propagated_clock [all_clocks]

# flat figures for the comparison with the written constraints
set channel [open $::env(FIGURES) w]
foreach corner {SS FF} {
    foreach {check side} {setup max hold min} {
        puts $channel "slack $::env(MODE) $corner $check [worst_slack_of $side -scenes $corner]"
    }
}
close $channel
write_sdc -no_timestamp $::env(OUTPUT)
puts "views_sdc: $::env(OUTPUT) for mode $::env(MODE)"

# The timing models are written from a copy without set_driving_cell. write_timing_model would
# count a clock port's driving cell into every arc, and a data port's into that port's arcs,
# where the chip's own driver is counted again.
if {![info exists ::env(MODEL_SDC)]} { exit }
set input [open $::env(OUTPUT)]
set output [open $::env(MODEL_SDC) w]
foreach line [split [read $input] \n] {
    if {![string match set_driving_cell* $line]} { puts $output $line }
}
close $input
close $output
puts "views_sdc: $::env(MODEL_SDC) without driving cells"
