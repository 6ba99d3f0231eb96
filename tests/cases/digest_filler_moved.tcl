# A copy of the final database with one filler cell moved by one site, for the base-layer digest
# comparison, which must fail on it.
# usage: DATABASE=6_final.odb OUTPUT=moved.odb openroad -exit tests/cases/digest_filler_moved.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $site}] $y
        puts "digest_filler_moved: [$inst getName] moved from ($x, $y) to ([expr {$x + $site}], $y)"
        break
    }
}
write_db $::env(OUTPUT)
