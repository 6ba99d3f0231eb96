# usage: DATABASE=5_4_eco.odb SWAPS=eco_swaps.txt openroad -exit flow/eco_apply.tcl
# Applies the threshold-voltage swaps that flow/eco.tcl chose (one "instance master" a line) to
# the database that it wrote before extraction, and writes it back. The flavours of a cell have
# the same outline and pins, so no wire changes. A line "copy LEAF DRIVER COPY OLD MASTER" hangs
# clock leaf buffer LEAF, now on net OLD, on a new copy COPY (of MASTER) of tree buffer DRIVER, on
# DRIVER's input net (flow/eco.tcl, launch registers' leaf); flow/eco_hold.tcl legalizes the copy
# and routes the nets again.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] eco_leaf_copy.tcl]
set applied 0
set connected 0
set channel [open $::env(SWAPS)]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "copy"} {
        lassign $line - leaf driver copy old master
        set term [[$block findInst $leaf] findITerm A]
        if {[[$term getNet] getName] ne $old} { error "eco_apply: $leaf/A is not on $old" }
        leaf_copy $leaf $driver $copy $master
        incr connected
        continue
    }
    lassign $line name target
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco_apply: no instance $name" }
    set master [$db findMaster $target]
    if {$master eq "NULL"} { error "eco_apply: no master $target" }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "eco_apply: $target is not the size of [$old getName]"
    }
    if {![$inst swapMaster $master]} { error "eco_apply: $name could not take $target" }
    incr applied
}
close $channel
puts "eco_apply: $applied threshold-voltage swaps applied, $connected clock leaves moved"
write_db $::env(DATABASE)
