# A copy of the final database without the spare groups up the raw channels, as the plan stood
# before review case S4, for the reach check, which must then name the read registers up the
# channels.
# usage: DATABASE=6_final.odb OUTPUT=removed.odb openroad -exit tests/cases/spares_removed.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
    if {[string match spare_r* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
    if {[string match spare_r* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "spares_removed: $removed cells of the channel groups removed"
write_db $::env(OUTPUT)
