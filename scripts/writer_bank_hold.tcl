# usage: DATABASE=6_final.odb SPEF=6_final.spef CORNER=FF openroad -exit scripts/writer_bank_hold.tcl
# Hold slack of the paths from the raw buffer's writer and slot readers (behind the raw gate at
# the centre tap) into the bank input registers of the four groups (behind the pair gate copies
# at the channel taps), worst path first. A reading for the release record; sign-off times
# every path.
source [file join [file dirname [file normalize [info script]]] clock_tree.tcl]

set writers {}
set banks {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match {u_raw_buffer.u_group*.g_bank_input*} $name]} {
        lappend banks $cell
    } elseif {[string match {u_raw_buffer.*} $name] && ![string match {u_raw_buffer.u_group*} $name]} {
        lappend writers $cell
    }
}
if {![llength $writers] || ![llength $banks]} { fail "no writer or bank input registers found" }
puts "writer_bank_hold: $corner, [expr {[info exists ::env(SPEF)] ? "extracted" : "estimated"}] parasitics, [llength $writers] writer and reader registers, [llength $banks] bank input registers"

set paths [find_timing_paths -from $writers -to $banks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} { fail "no timed path from the writer into the banks" }
set slacks [lsort -real [lmap path $paths { get_property $path slack }]]
set below [llength [lmap slack $slacks { if {$slack < 0} { set slack } else { continue } }]]
puts [format "bank input endpoints reached: %d (data and scan pins), worst hold slack %.1f ps, median %.1f ps, %d below 0" \
    [llength $slacks] [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] $below]
report_checks -from $writers -to $banks -path_delay min -format full_clock_expanded -digits 1
