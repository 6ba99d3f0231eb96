source [file join [file dirname [file normalize [info script]]] clock_tree.tcl]
set block [ord::get_db_block]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 150.0}]
set near 40.0
set listed 50
set parasitics [expr {[info exists ::env(SPEF)] ? "extracted" : "estimated"}]

# hold at another corner, on the pair list of the slow session
if {$corner ne "SS"} {
    if {![info exists ::env(PAIRS)] || ![file exists $::env(PAIRS)]} { fail "no pair list; run CORNER=SS with PAIRS first" }
    set file [open $::env(PAIRS)]
    set pairs {}
    foreach line [split [string trim [read $file]] \n] {
        if {$line eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} { fail "unparsed line in $::env(PAIRS): $line" }
        lappend pairs $fields
    }
    close $file
    puts "clock_parting: hold at $corner, $parasitics parasitics, [llength $pairs] pairs within $near um that straddle a higher branch"

    set starts [dict create]
    foreach pair $pairs {
        foreach name [lrange $pair 0 1] {
            if {[dict exists $starts $name]} continue
            set inst [sta::find_instance $name]
            if {$inst eq "NULL" || $inst eq ""} { fail "register $name of the pair list is not in $::env(DATABASE)" }
            set clock [get_pins -of_objects $inst -filter "name==CLK"]
            set inputs [lsearch -all -inline -not -exact [get_pins -of_objects $inst -filter "direction==input"] $clock]
            set found [dict create]
            foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell ne ""} { dict set found [get_full_name $cell] 1 }
            }
            dict set starts $name [list $clock $inputs $found]
        }
    }

    # the worst hold slack of the paths each way between the two registers
    set results {}
    foreach pair $pairs {
        lassign $pair first second distance point parting
        set worst ""
        foreach {from to} [list $first $second $second $first] {
            if {![dict exists [lindex [dict get $starts $to] 2] $from]} continue
            set ends [find_timing_paths -path_delay min -from [lindex [dict get $starts $from] 0] \
                -to [lindex [dict get $starts $to] 1] -group_path_count 1 -endpoint_path_count 1]
            foreach end $ends {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $from $to] }
            }
        }
        if {$worst ne ""} { lappend results [list {*}$worst $distance $point $parting] }
    }
    set results [lsort -real -index 0 $results]
    set negative 0
    foreach result $results {
        if {[lindex $result 0] < 0} { incr negative }
    }
    puts [format "pairs with a timing path between them: %d of %d, %d with negative hold slack" \
        [llength $results] [llength $pairs] $negative]

    puts "\nby parting point"
    set counts [dict create]
    set timed [dict create]
    set worst [dict create]
    foreach pair $pairs { dict incr counts [lindex $pair 3] }
    foreach result $results {
        set point [lindex $result 4]
        dict incr timed $point
        if {![dict exists $worst $point]} { dict set worst $point [lindex $result 0] }
    }
    puts [format "%-24s %7s %7s %11s" point pairs timed "worst hold"]
    dict for {point count} $counts {
        puts [format "%-24s %7d %7d %11s" $point $count [expr {[dict exists $timed $point] ? [dict get $timed $point] : 0}] \
            [expr {[dict exists $worst $point] ? [format %.1f [dict get $worst $point]] : "-"}]]
    }

    puts "\nworst $listed pairs by hold slack at $corner (ps, um)"
    puts [format "%7s %6s %7s  %-20s %s" slack apart parting point "launch -> capture"]
    foreach result [lrange $results 0 [expr {$listed - 1}]] {
        lassign $result slack from to distance point parting
        puts [format "%7.1f %6.1f %7.1f  %-20s %s -> %s" $slack $distance $parting $point $from $to]
    }
    exit 0
}

# registers under their taps, with the cells above each up to its tap
set registers {}
set untapped 0
set untraced 0
set missing 0
foreach sink [clock_sinks] {
    lassign $sink inst term outputs port reason
    if {$reason ne ""} {
        incr untraced
        continue
    }
    if {$port ne "clk_pix" || [string match fakeram* [[$inst getMaster] getName]]} continue
    set level [lsearch -exact [lmap output $outputs { is_tap $output }] 1]
    if {$level < 0} {
        incr untapped
        continue
    }
    set value [arrival [sta_pin $term]]
    if {$value eq ""} {
        incr missing
        continue
    }
    set box [$inst getBBox]
    lappend registers [list [$inst getName] $value [lrange $outputs 0 $level] \
        [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
if {![llength $registers]} { fail "no clk_pix register under a clk_tap_* cell" }

set outputs [dict create]
proc output_arrival {term} {
    if {$term eq ""} { return 0.0 }
    set name [[$term getInst] getName]
    if {![dict exists $::outputs $name]} {
        set value [arrival [sta_pin $term]]
        if {$value eq ""} { fail "no clock arrival at $name" }
        dict set ::outputs $name $value
    }
    return [dict get $::outputs $name]
}

proc cell_name {term} {
    return [expr {$term eq "" ? "clk_pix" : [[$term getInst] getName]}]
}

proc tap_name {cell} {
    regsub {^clk_tap_} $cell {} tap
    return $tap
}

# each tap's parent, the trunk cell (or the pin) that drives its input, and the cells above it
set parents [dict create]
set above [dict create]
foreach register $registers {
    set tap_output [lindex $register 2 end]
    set tap [cell_name $tap_output]
    if {[dict exists $parents $tap]} continue
    lassign [net_chain [[clock_input [$tap_output getInst]] getNet]] cells port reason
    if {$port ne "clk_pix"} { fail "tap $tap does not trace to the clk_pix pin ($reason)" }
    dict set parents $tap [lindex $cells 0]
    dict set above $tap $cells
}

# for each cell, the latest register down each of its branches
set branches [dict create]
set latest [dict create]
foreach register $registers {
    lassign $register name value chain
    set child "register $name"
    foreach term $chain {
        set cell [cell_name $term]
        set key [list $cell $child]
        if {![dict exists $branches $key] || $value > [lindex [dict get $branches $key] 1]} {
            dict set branches $key [list $name $value]
        }
        set child $cell
    }
}
dict for {key best} $branches {
    dict lappend latest [lindex $key 0] [list [lindex $key 1] {*}$best]
}
set siblings [dict create]
dict for {tap parent} $parents {
    dict lappend siblings [cell_name $parent] $tap
}

# each register's worst parting from a register under its own tap or a sibling tap, at the
# highest point that it shares with one
set worst_tap [dict create]
set worst_register {}
foreach register $registers {
    lassign $register name value chain
    set child "register $name"
    set found ""
    foreach term $chain {
        set cell [cell_name $term]
        set others [lsearch -all -inline -not -index 0 -exact [dict get $latest $cell] $child]
        if {[llength $others]} {
            set partner [lindex [lsort -real -decreasing -index 2 $others] 0 1]
            set found [list [expr {$value - [output_arrival $term]}] $name $cell $partner]
        }
        set child $cell
    }
    set tap $cell
    if {$found ne "" && (![dict exists $worst_tap $tap] || [lindex $found 0] > [lindex [dict get $worst_tap $tap] 0])} {
        dict set worst_tap $tap $found
    }
    set parent [dict get $parents $tap]
    set others [lsearch -all -inline -not -exact [dict get $siblings [cell_name $parent]] $tap]
    if {[llength $others]} {
        set best ""
        foreach other $others {
            foreach branch [dict get $latest $other] {
                if {$best eq "" || [lindex $branch 2] > [lindex $best 2]} { set best $branch }
            }
        }
        set found [list [expr {$value - [output_arrival $parent]}] $name [cell_name $parent] [lindex $best 1]]
    }
    if {$found ne ""} { lappend worst_register $found }
}

puts "clock_parting: $corner, $parasitics parasitics, ideal edge at clk_pix, limit $limit ps"
puts "a register's parting is its clock arrival less the arrival at the output of the last cell that it shares\
    with another register (midway between early and late)"
puts "\nworst parting under each tap"
puts [format "%-6s %9s %8s  %-28s %s" tap registers parting point "register (partner)"]
set counts [dict create]
foreach register $registers { dict incr counts [cell_name [lindex $register 2 end]] }
foreach tap [lsort -dictionary [dict keys $counts]] {
    if {![dict exists $worst_tap $tap]} {
        puts [format "%-6s %9d %8s" [tap_name $tap] [dict get $counts $tap] -]
        continue
    }
    lassign [dict get $worst_tap $tap] parting name point partner
    puts [format "%-6s %9d %8.1f  %-28s %s (partner %s)" [tap_name $tap] [dict get $counts $tap] $parting $point $name $partner]
}

puts "\nworst parting between sibling taps"
puts [format "%-12s %-16s %8s  %s" taps parent parting register]
dict for {parent taps} $siblings {
    set taps [lsort -dictionary $taps]
    foreach first $taps {
        foreach second [lrange $taps [expr {[lsearch -exact $taps $first] + 1}] end] {
            set best ""
            foreach tap [list $first $second] {
                foreach branch [dict get $latest $tap] {
                    if {$best eq "" || [lindex $branch 2] > [lindex $best 2]} { set best $branch }
                }
            }
            set start [output_arrival [dict get $parents $first]]
            puts [format "%-12s %-16s %8.1f  %s" "[tap_name $first] [tap_name $second]" $parent [expr {[lindex $best 2] - $start}] [lindex $best 1]]
        }
    }
}
if {[dict size $siblings] == [dict size $parents]} { puts "none: no two taps share a parent" }

set beyond {}
foreach found $worst_register {
    if {[lindex $found 0] > $limit} { lappend beyond $found }
}
set beyond [lsort -real -decreasing -index 0 $beyond]
puts "\n[llength $beyond] registers part beyond $limit ps from a register under their own tap or a sibling tap"
if {[llength $beyond]} { puts [format "%8s  %-28s %s" parting point "register (partner)"] }
foreach found $beyond {
    lassign $found parting name point partner
    puts [format "%8.1f  %-28s %s (partner %s)" $parting $point $name $partner]
}

# registers within reach of each other under taps that are not siblings
set dbu [$block getDbUnitsPerMicron]
set size [expr {$near * $dbu}]
set bins [dict create]
set index 0
foreach register $registers {
    dict lappend bins [list [expr {int([lindex $register 3] / $size)}] [expr {int([lindex $register 4] / $size)}]] $index
    incr index
}
set meets [dict create]
proc meeting {first second} {
    set key [lsort [list $first $second]]
    if {![dict exists $::meets $key]} {
        set names [lmap term [dict get $::above $second] { cell_name $term }]
        set found ""
        foreach term [dict get $::above $first] {
            if {[cell_name $term] in $names} {
                set found $term
                break
            }
        }
        dict set ::meets $key [list [cell_name $found] [output_arrival $found]]
    }
    return [dict get $::meets $key]
}
set pairs {}
dict for {bin members} $bins {
    lassign $bin bin_x bin_y
    set neighbours {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
            if {[dict exists $bins $key]} { lappend neighbours {*}[dict get $bins $key] }
        }
    }
    foreach i $members {
        lassign [lindex $registers $i] name value chain x y
        set tap [cell_name [lindex $chain end]]
        foreach j $neighbours {
            if {$j <= $i} continue
            lassign [lindex $registers $j] other other_value other_chain other_x other_y
            set distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / $dbu}]
            if {$distance > $near} continue
            set other_tap [cell_name [lindex $other_chain end]]
            if {$other_tap eq $tap || [dict get $parents $tap] eq [dict get $parents $other_tap]} continue
            lassign [meeting $tap $other_tap] point start
            lappend pairs [list $name $other [format %.1f $distance] $point \
                [format %.1f [expr {max($value, $other_value) - $start}]] [tap_name $tap] [tap_name $other_tap]]
        }
    }
}
puts "\nregister pairs within $near um under taps that are not siblings: [llength $pairs]"
set points [dict create]
foreach pair $pairs {
    lassign $pair name other distance point parting tap other_tap
    dict lappend points $point [list $parting [join [lsort -dictionary [list $tap $other_tap]] -]]
}
if {[dict size $points]} { puts [format "%-24s %7s %8s  %s" point pairs parting "tap pairs"] }
dict for {point list} $points {
    set taps [lsort -unique -dictionary [lmap item $list { lindex $item 1 }]]
    puts [format "%-24s %7d %8.1f  %s" $point [llength $list] [tcl::mathfunc::max {*}[lmap item $list { lindex $item 0 }]] [join $taps " "]]
}
if {[info exists ::env(PAIRS)]} {
    set file [open $::env(PAIRS) w]
    foreach pair $pairs { puts $file [join $pair \t] }
    close $file
}

set faults {}
if {$untraced} { lappend faults "$untraced clock pins could not be traced to a port" }
if {$untapped} { lappend faults "$untapped clk_pix registers have no clk_tap_* cell above them" }
if {$missing} { lappend faults "$missing clk_pix register clock pins have no arrival" }
if {[llength $beyond]} { lappend faults "[llength $beyond] registers part beyond $limit ps" }
foreach fault $faults { puts "FAIL: $fault" }
if {[llength $faults]} { exit 1 }
puts "clock_parting: pass, no register parts beyond $limit ps under its tap or a sibling tap"
