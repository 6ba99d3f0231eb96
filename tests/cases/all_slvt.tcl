# every logic cell swapped to its SLVT twin, but the spare cells, which are dont_touch
read_db $::env(DATABASE)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} continue
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "swapped $swapped cells"
write_db $::env(OUTPUT)
