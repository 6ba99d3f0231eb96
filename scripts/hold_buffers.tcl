# usage: TREE=4_cts.odb ROUTE=5_1_grt.odb DATABASE=6_final.odb OUTPUT=hold_buffers.list \
#        openroad -exit scripts/hold_buffers.tcl
proc fail {text} { puts "FAIL: $text"; exit 1 }
foreach name {TREE ROUTE DATABASE OUTPUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {TREE ROUTE DATABASE} {
    if {![file exists $::env($name)]} { fail "no database $::env($name) ($name)" }
}

# repair_timing names its buffers hold<N>, the ECO stage's hold step eco_hold_buffer<N>
proc hold_buffer {name} {
    regexp {^(hold|eco_hold_buffer)[0-9]+$} $name
}

proc hold_names {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[hold_buffer [$inst getName]]} { lappend names [$inst getName] }
    }
    return $names
}

# the tree and global route databases, each in a database of its own beside the final one
set first [dict create]
foreach {stage name} {tree TREE route ROUTE} {
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $::env($name)}] || [$database getChip] eq "NULL"} {
        fail "$::env($name) could not be read"
    }
    set names [hold_names [[$database getChip] getBlock]]
    dict set counts $stage [llength $names]
    foreach buffer $names {
        if {![dict exists $first $buffer]} { dict set first $buffer $stage }
    }
    odb::dbDatabase_destroy $database
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set final [hold_names $block]
if {![llength $final]} { fail "no hold buffer (hold<N> or eco_hold_buffer<N>) in $::env(DATABASE)" }

# the pins at the far end of a buffer's chain, through the hold buffers that follow it
proc chain_ends {inst} {
    set ends {}
    set queue [list $inst]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue buffer]
        if {[dict exists $seen $buffer]} continue
        dict set seen $buffer 1
        set net [[$buffer findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { lappend ends [list port [$bterm getName]] }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set load [$term getInst]
            if {[hold_buffer [$load getName]]} {
                lappend queue $load
                continue
            }
            set master [$load getMaster]
            set pin [[$term getMTerm] getName]
            if {[$master isBlock]} {
                lappend ends [list sram [$load getName]]
            } elseif {[$master isSequential] && $pin eq "SI"} {
                lappend ends [list scan [$load getName]]
            } elseif {[$master isSequential]} {
                lappend ends [list data [$load getName]]
            } else {
                lappend ends [list logic [$load getName]]
            }
        }
    }
    return $ends
}

# Kinds as release 1.2's table had them, SRAM pins before scan inputs before data pins; "and
# logic" takes in every other pin of a chain that also reaches an SRAM or a scan input.
proc chain_kind {ends} {
    set kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
    if {![llength $kinds]} { return none }
    foreach kind {sram scan} {
        if {$kind in $kinds} { return [expr {[llength $kinds] == 1 ? "${kind}_only" : "${kind}_logic"}] }
    }
    foreach kind {data port} {
        if {$kind in $kinds} { return $kind }
    }
    return logic
}

set channel [open $::env(OUTPUT) w]
foreach {stage name} {tree TREE route ROUTE final DATABASE} {
    set count [expr {$stage eq "final" ? [llength $final] : [dict get $counts $stage]}]
    puts $channel "database $stage $count $::env($name)"
}
foreach buffer $final {
    set stage [expr {[dict exists $first $buffer] ? [dict get $first $buffer] : "eco"}]
    set ends [chain_ends [$block findInst $buffer]]
    set spare 0
    foreach end $ends {
        if {[lindex $end 0] eq "scan" && [string match spare_* [lindex $end 1]]} { set spare 1 }
    }
    puts $channel "buffer $buffer $stage [chain_kind $ends] $spare"
}
set present [dict create]
foreach buffer $final { dict set present $buffer 1 }
dict for {buffer stage} $first {
    if {![dict exists $present $buffer]} { puts $channel "gone $buffer $stage" }
}
close $channel
puts "hold_buffers: [llength $final] hold buffers in $::env(DATABASE), listed in $::env(OUTPUT)"
