# usage: DATABASE=placed.odb MODE=func|shift [CORNER=SS|FF] [PATHS=10] openroad -exit scripts/report_timing.tcl
# Timing of a placed or routed database at one corner, wires estimated from placement.

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [file join $root build platform asap7_7m]
set corner SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
foreach flavour {RVT LVT SLVT} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
        foreach library [glob -directory [file join $platform lib NLDM] asap7sc7p5t_${part}_${flavour}_${corner}_*] {
            read_liberty $library
        }
    }
}
read_liberty [file join $platform lib NLDM fakeram7_2048x39.lib]
read_liberty [file join $platform lib NLDM fakeram_256x128.lib]
read_db $::env(DATABASE)
source [file join $platform setRC.tcl]
if {[info exists ::env(CLOCK_TREE_BUILT)]} { set_wire_rc -clock -layers {M5 M6} }

set ::SIGNOFF_MODE $::env(MODE)
if {[info exists ::env(CLOCK_TREE_BUILT)]} { set ::clock_tree_built 1 }
read_sdc [file join $root flow remosaic.sdc]
if {[info exists ::env(CLOCK_TREE_BUILT)]} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

set paths 10
if {[info exists ::env(PATHS)]} { set paths $::env(PATHS) }
puts "mode $::env(MODE), corner $corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count $paths -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
