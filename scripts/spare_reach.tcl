# Reach of the spare groups: each register's distance to the nearest group that still has a free
# flop, a free delay cell and a free NAND2 (Manhattan, centre to the group's centre), with the
# registers beyond LIMIT um named. A spare is free while its inputs hang on its group's tie nets.
#
# usage: DATABASE=6_final.odb [LIMIT=40] [REPORT=reach.txt] openroad -exit scripts/spare_reach.tcl
# Fails when a register is beyond LIMIT, or when there is no usable group.
proc fail {text} { puts "FAIL: $text"; exit 1 }
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} { fail "no database; set DATABASE to a routed .odb" }
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 40.0}]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a spare's inputs all on its group's tie nets
proc free {inst group} {
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set net [$term getNet]
        if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] in {CLK SE SI}} continue
        if {$net eq "NULL" || [$net getName] ni [list "spare_${group}_lo" "spare_${group}_hi"]} { return 0 }
    }
    return 1
}

set cells [dict create]
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_([gr][0-9]+)_(.*)$} $name -> group cell]} {
        dict lappend cells $group [list $inst $cell]
        continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend registers $inst }
}
if {![dict size $cells]} { fail "no spare groups in $::env(DATABASE)" }
if {![llength $registers]} { fail "no registers in $::env(DATABASE)" }

set usable {}
dict for {group list} $cells {
    set kinds {}
    set x 0.0
    set y 0.0
    foreach pair $list {
        lassign $pair inst cell
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        if {[regexp {^(dff|hb|nand2)_} $cell -> kind] && [free $inst $group]} { dict set kinds $kind 1 }
    }
    if {[dict size $kinds] == 3} {
        lappend usable [list $group [expr {$x / [llength $list]}] [expr {$y / [llength $list]}]]
    }
}
if {![llength $usable]} { fail "no group has a free flop, delay cell and NAND2" }

set distances {}
set beyond {}
foreach inst $registers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best ""
    foreach entry $usable {
        lassign $entry group gx gy
        set distance [expr {(abs($x - $gx) + abs($y - $gy)) / $dbu}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $group
        }
    }
    lappend distances $best
    if {$best > $limit} { lappend beyond [list [$inst getName] $best $nearest] }
}
set sorted [lsort -real $distances]
set count [llength $sorted]
set sum 0.0
foreach d $sorted { set sum [expr {$sum + $d}] }
set lines {}
lappend lines [format "spare reach: %d registers, %d of %d groups usable (a free flop, delay cell and NAND2)" \
    $count [llength $usable] [dict size $cells]]
lappend lines [format "spare reach: mean %.1f um, median %.1f um, 95th percentile %.1f um, largest %.1f um (Manhattan, to the group's centre)" \
    [expr {$sum / $count}] [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {int($count * 0.95)}]] [lindex $sorted end]]
foreach entry [lsort -real -decreasing -index 1 $beyond] {
    lassign $entry name distance group
    lappend lines [format "beyond %.0f um: %s, %.1f um from %s" $limit $name $distance $group]
}
if {[llength $beyond]} {
    lappend lines [format "FAIL: %d registers beyond %.0f um of a usable spare group" [llength $beyond] $limit]
} else {
    lappend lines [format "PASS: every register within %.0f um of a usable spare group" $limit]
}
if {[info exists ::env(REPORT)]} {
    set channel [open $::env(REPORT) w]
    puts $channel [join $lines \n]
    close $channel
}
puts [join $lines \n]
if {[llength $beyond]} { exit 1 }
