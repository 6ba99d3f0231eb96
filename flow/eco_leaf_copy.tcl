# leaf_copy LEAF DRIVER COPY MASTER: a copy COPY of clock tree buffer DRIVER, of master MASTER
# (the driver's own when the copy is made), placed on it and on its input net, drives the input of leaf buffer LEAF through a new net COPY_net. Sourced by
# flow/eco.tcl, which chooses the leaf (launch registers' leaf), and by flow/eco_apply.tcl, which
# makes the same change on the database; flow/eco_hold.tcl legalizes the copy and routes the nets.
proc leaf_copy {leaf driver copy master} {
    set block [ord::get_db_block]
    set original [$block findInst $driver]
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { error "leaf_copy: no master $master" }
    set inst [odb::dbInst_create $block $lib_master $copy]
    set net [odb::dbNet_create $block ${copy}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect [[$original findITerm A] getNet]
    [$inst findITerm Y] connect $net
    set input [[$block findInst $leaf] findITerm A]
    $input disconnect
    $input connect $net
    $inst setLocation {*}[$original getLocation]
    $inst setOrient [$original getOrient]
    $inst setPlacementStatus PLACED
}
