# Procedures for a change's edit script (eco/NAME/edits.tcl), sourced by flow/change.tcl before
# the script. An edit connects spare cells and existing nets: it adds, removes, resizes and moves
# no cell, which flow/change.tcl checks once the script has run.
#
#   spare GROUP CELL        the spare cell spare_GROUP_CELL, which must still be free
#   cell NAME               an existing cell by its full name
#   net NAME                an existing net by its full name
#   new_net NAME            a new net, named change_NAME
#   pin_net INST PIN        the net on a cell's pin
#   driver NET              the cell that drives a net
#   pin_on INST NET         the name of a cell's input pin on a net
#   attach INST PIN NET     a cell's pin onto a net, taken off the net it was on
#
# Every net whose pins change is kept in ::change_nets, and every spare taken in ::change_spares.
set ::change_nets {}
set ::change_spares {}

proc change_block {} { return [ord::get_db_block] }

proc spare {group cell} {
    set inst [[change_block] findInst "spare_${group}_$cell"]
    if {$inst eq "NULL"} { error "change: no spare spare_${group}_$cell" }
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK SE SI}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getName] ni [list "spare_${group}_lo" "spare_${group}_hi"]} {
            error "change: spare_${group}_$cell is not free: [[$term getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
    }
    lappend ::change_spares [$inst getName]
    # the spares are dont_touch to keep them out of the base's repair steps, which do not run here
    $inst setDoNotTouch 0
    return $inst
}

proc cell {name} {
    set inst [[change_block] findInst $name]
    if {$inst eq "NULL"} { error "change: no cell $name" }
    return $inst
}

proc net {name} {
    set found [[change_block] findNet $name]
    if {$found eq "NULL"} { error "change: no net $name" }
    return $found
}

proc new_net {name} {
    if {[[change_block] findNet "change_$name"] ne "NULL"} { error "change: net change_$name exists" }
    set created [odb::dbNet_create [change_block] "change_$name"]
    lappend ::change_nets $created
    return $created
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "change: [$inst getName] has no pin $pin" }
    return [$term getNet]
}

proc driver {target} {
    foreach term [$target getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    error "change: no cell drives [$target getName]"
}

proc pin_on {inst target} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] eq $target} { return [[$term getMTerm] getName] }
    }
    error "change: [$inst getName] has no input on [$target getName]"
}

proc attach {inst pin target} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "change: [$inst getName] has no pin $pin" }
    set old [$term getNet]
    # a spare group's tie nets are dont_touch: each is opened for the one connection
    if {$old ne "NULL"} {
        lappend ::change_nets $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $term disconnect
        $old setDoNotTouch $held
    }
    set held [$target isDoNotTouch]
    $target setDoNotTouch 0
    $term connect $target
    $target setDoNotTouch $held
    lappend ::change_nets $target
    puts "change: [$inst getName]/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$target getName]"
}
