# A spare flop widened by the resizer overlaps its FIRM neighbour, and detailed placement then
# stops (DPL-0033, a spliced scan wire of 1.5's first placement). The spare keeps its kind's
# master; the wire it drove is left to the repair after the tree.
set spare_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_.*_dff_} [$inst getName]]} continue
    if {[$inst getMaster] eq $spare_master} continue
    puts "resize_post: [$inst getName] back from [[$inst getMaster] getName] to SDFHx1_ASAP7_75t_R"
    $inst swapMaster $spare_master
}
