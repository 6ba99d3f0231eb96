source [file join [file dirname [file normalize [info script]]] clock_tree.tcl]
set block [ord::get_db_block]
set faults {}

# the pin net
set pin_net [[$block findBTerm clk_pix] getNet]
set loads [lmap term [$pin_net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
puts "clock_taps: $corner, [expr {[info exists ::env(SPEF)] ? "extracted" : "estimated"}] parasitics, ideal edge at clk_pix"
puts "clk_pix pin net: [llength $loads] loads ([join $loads {, }])"
set root_cell [$block findInst clk_pix_root]
if {$root_cell eq "NULL"} {
    lappend faults "no clk_pix_root cell"
} elseif {[llength $loads] != 1 || [lindex [$pin_net getITerms] 0] ne [clock_input $root_cell]} {
    lappend faults "the clk_pix pin net has [llength $loads] loads, not the input of clk_pix_root alone"
}

# sinks by tap and branch
set groups [dict create]
set tap_outputs [dict create]
set macros {}
set untraced {}
set untapped {}
foreach sink [clock_sinks] {
    lassign $sink inst term outputs port reason
    if {$reason ne ""} {
        lappend untraced "[$inst getName] ($reason)"
        continue
    }
    if {$port ne "clk_pix"} continue
    set level [lsearch -exact [lmap output $outputs { is_tap $output }] 1]
    if {$level < 0} {
        lappend untapped [$inst getName]
        continue
    }
    set tap_output [lindex $outputs $level]
    regsub {^clk_tap_} [[$tap_output getInst] getName] {} tap
    dict set tap_outputs $tap $tap_output
    set gates {}
    foreach output [lrange $outputs 0 [expr {$level - 1}]] {
        if {[string match ICG* [[[$output getInst] getMaster] getName]]} { lappend gates [[$output getInst] getName] }
    }
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend macros [list [$inst getName] $tap [lindex $gates 0] [sta_pin $term]]
        continue
    }
    dict lappend groups [list $tap all] [sta_pin $term]
    dict lappend groups [list $tap [expr {[llength $gates] ? [lindex $gates end] : "free"}]] [sta_pin $term]
}
if {[llength $untraced]} {
    lappend faults "[llength $untraced] clock pins could not be traced to a port, first [lindex $untraced 0]"
}
if {[llength $untapped]} {
    lappend faults "[llength $untapped] clk_pix registers and macros have no clk_tap_* cell above them, first [lindex $untapped 0]"
}
set empty {}
foreach inst [$block getInsts] {
    set term [output_of $inst]
    if {$term eq "" || ![is_tap $term]} continue
    regsub {^clk_tap_} [$inst getName] {} tap
    if {![dict exists $tap_outputs $tap]} {
        lappend empty $tap
        dict set tap_outputs $tap $term
    }
}
set registers 0
dict for {key pins} $groups {
    if {[lindex $key 1] eq "all"} { incr registers [llength $pins] }
}
if {![dict size $tap_outputs]} {
    foreach fault $faults { puts "FAIL: $fault" }
    fail "no clk_tap_* cell in the design"
}
puts "clk_pix registers: $registers under [expr {[dict size $tap_outputs] - [llength $empty]}] taps, [llength $macros] macros"
if {[llength $empty]} { puts "taps with no register: [join [lsort -dictionary $empty] {, }]" }

# cells between the root and each tap
set intruders {}
set depths {}
dict for {tap output} $tap_outputs {
    lassign [net_chain [[clock_input [$output getInst]] getNet]] above port reason
    if {$port ne "clk_pix"} {
        lappend faults "tap $tap does not trace to the clk_pix pin ($reason)"
        continue
    }
    lappend depths "$tap [llength $above] ([expr {[llength $above] ? [[[lindex $above 0] getInst] getName] : "pin"}])"
    if {![llength $above] || [[[lindex $above end] getInst] getName] ne "clk_pix_root"} {
        lappend faults "tap $tap is not below clk_pix_root"
    }
    foreach cell [lmap term $above { $term getInst }] {
        set name [$cell getName]
        set master [[$cell getMaster] getName]
        if {![regexp {^(clk_pix_root|clk_trunk_.*|clk_tap_[a-z0-9]+)$} $name] || ![string match BUF* $master]} {
            lappend intruders "$name ($master) above tap $tap"
        }
    }
}
puts "cells above each tap (its parent): [join [lsort -dictionary $depths] {, }]"
puts "cells between clk_pix_root and the taps other than trunk buffers: [expr {[llength $intruders] ? [llength $intruders] : "none"}]"
foreach line $intruders { puts "  $line" }
if {[llength $intruders]} {
    lappend faults "cells other than trunk buffers between clk_pix_root and the taps: [llength $intruders], first [lindex $intruders 0]"
}

# arrivals by tap and branch
set rows {}
set missing 0
dict for {key pins} $groups {
    lassign $key tap branch
    set values {}
    foreach pin $pins {
        set value [arrival $pin]
        if {$value eq ""} {
            incr missing
        } else {
            lappend values $value
        }
    }
    set tap_arrival [arrival [sta_pin [dict get $tap_outputs $tap]]]
    if {$tap_arrival eq ""} {
        lappend faults "no clock arrival at tap $tap"
        continue
    }
    if {![llength $values]} continue
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    lappend rows [list $tap $branch [llength $values] $tap_arrival [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {$missing} { lappend faults "$missing clk_pix register clock pins have no arrival" }
set order {}
foreach row $rows {
    lassign $row tap branch
    lappend order [list $tap [expr {$branch eq "all" ? 0 : $branch eq "free" ? 2 : 1}] $branch $row]
}
set rows [lmap item [lsort -dictionary -index 0 [lsort -integer -index 1 [lsort -index 2 $order]]] { lindex $item 3 }]

if {[info exists ::env(OUTPUT)]} {
    set file [open $::env(OUTPUT) w]
    foreach row $rows { puts $file [join [list $corner {*}$row] \t] }
    close $file
}

# the other corner's table, from its own session
set other_corner ""
set other [dict create]
if {[info exists ::env(OTHER)]} {
    set file [open $::env(OTHER)]
    foreach line [split [string trim [read $file]] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 7]]} { fail "unparsed line in $::env(OTHER): $line" }
        set other_corner [lindex $fields 0]
        dict set other [lrange $fields 1 2] [lrange $fields 3 end]
    }
    close $file
    if {![dict size $other]} { fail "no rows in $::env(OTHER)" }
}
set corners [expr {$other_corner eq "" ? [list $corner] : [list $other_corner $corner]}]
foreach key [dict keys $other] {
    if {![llength [lsearch -all -exact [lmap row $rows { lrange $row 0 1 }] $key]]} { lappend faults "$key has no row at $corner" }
}

puts "\nregister clock pin arrivals, ps, midway between early and late (tap: the tap buffer's output)"
set header [format "%-4s %-44s %9s" tap branch registers]
foreach name $corners { append header [format "  %-4s %6s %6s %6s %6s" $name tap mean least most] }
puts $header
set means [dict create]
foreach row $rows {
    lassign $row tap branch count
    set line [format "%-4s %-44s %9d" $tap $branch $count]
    foreach name $corners {
        if {$name eq $corner} {
            set values [lrange $row 3 end]
        } elseif {[dict exists $other [list $tap $branch]]} {
            set values [lrange [dict get $other [list $tap $branch]] 1 end]
        } else {
            lappend faults "$tap $branch has no row at $name"
            append line [format "  %-4s %6s %6s %6s %6s" "" - - - -]
            continue
        }
        append line [format "  %-4s %6.1f %6.1f %6.1f %6.1f" "" {*}$values]
        if {$branch eq "all"} { dict lappend means $name [list $tap [lindex $values 1]] }
    }
    puts $line
}
foreach name $corners {
    if {![dict exists $means $name]} continue
    set sorted [lsort -real -index 1 [dict get $means $name]]
    puts [format "tap means at %s: %.1f ps (%s) to %.1f ps (%s), spread %.1f ps" $name \
        [lindex $sorted 0 1] [lindex $sorted 0 0] [lindex $sorted end 1] [lindex $sorted end 0] \
        [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]]
}

# SRAM clock lead: the mean arrival of the registers that drive a macro's inputs, less the
# arrival at its clock pin
if {[llength $macros]} {
    puts "\nSRAM clock lead at $corner, ps"
    puts [format "%-40s %-4s %-48s %9s %7s %7s %6s" macro tap gate registers mean clock lead]
}
set leads {}
foreach macro $macros {
    lassign $macro name tap gate clock_pin
    set inputs [get_pins -of_objects [sta::find_instance $name] -filter "direction==input"]
    set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]
    set values {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        if {[catch {get_property [get_cells -of_objects $pin] ref_name} master] || ![regexp {^(SDF|DFF|DHL|DLL)} $master]} continue
        set value [arrival $pin]
        if {$value ne ""} { lappend values $value }
    }
    set clock [arrival $clock_pin]
    if {![llength $values] || $clock eq ""} {
        lappend faults "macro $name: no register arrival or clock arrival to measure its lead"
        continue
    }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set mean [expr {$sum / [llength $values]}]
    lappend leads [expr {$mean - $clock}]
    puts [format "%-40s %-4s %-48s %9d %7.1f %7.1f %6.1f" $name $tap $gate [llength $values] $mean $clock [expr {$mean - $clock}]]
}
if {[llength $leads]} {
    puts [format "SRAM clock lead at %s: least %.1f ps, most %.1f ps over %d macros" $corner \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
}

foreach fault $faults { puts "FAIL: $fault" }
if {[llength $faults]} { exit 1 }
puts "clock_taps: pass ([dict size $tap_outputs] taps, no cell but trunk buffers above them, one load on the pin net)"
