# A copy of a database in which no hold buffer keeps the name that the flow gave it, on which the
# hold buffer count must fail rather than find none.
# usage: DATABASE=6_final.odb OUTPUT=renamed.odb openroad -exit tests/cases/hold_buffers_renamed.tcl
read_db $::env(DATABASE)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(hold|eco_hold_buffer)([0-9]+)$} [$inst getName] -> prefix number]} {
        $inst rename "delay_${prefix}_$number"
        incr renamed
    }
}
puts "hold_buffers_renamed: $renamed hold buffers renamed"
write_db $::env(OUTPUT)
