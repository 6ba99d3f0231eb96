# Broken input for scripts/spare_access.tcl: a copy of the final database with spare_g01_inv_1
# moved onto spare_g01_inv_0, so that the two cells' pins stand on one another and cannot be
# reached apart.
# usage: DATABASE=6_final.odb OUTPUT=blocked.odb openroad -exit tests/cases/spare_access_blocked.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set under [$block findInst spare_g01_inv_0]
set over [$block findInst spare_g01_inv_1]
if {$under eq "NULL" || $over eq "NULL"} { puts "no spare_g01_inv_0 or spare_g01_inv_1"; exit 1 }
$over setPlacementStatus PLACED
$over setOrient [$under getOrient]
$over setLocation {*}[$under getLocation]
$over setPlacementStatus FIRM
write_db $::env(OUTPUT)
